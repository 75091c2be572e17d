# ==============================================================
# checks.mk   Project checks and the make signoff entry point
# ==============================================================

CHECKS_DIR     := $(BUILD)/checks
CHECK_STAGE    ?= final
CHECK_THREADS  ?= 2
CHECK_TIMEOUT  ?= 1800
TOP_LEVEL      := zingel_cds
PARTITION_OF   := u_slice0:pair_slice u_slice1:pair_slice u_slice2:pair_slice u_slice3:pair_slice \
                  u_mesh:mesh_port_unit

# --------------------------------------------------------------
# Layout of each level
# --------------------------------------------------------------

# The final layout is checked. CHECK_STAGE=place tries the checks on
# the placed layout, with parasitics estimated from placement.
ifeq ($(CHECK_STAGE),place)
CHECK_NETLIST     = $(BUILD)/$1/place.v
CHECK_DEF         = $(BUILD)/$1/place.def
CHECK_PARASITICS ?= estimate
CHECK_TREE        = 0
else
CHECK_NETLIST     = $(BUILD)/$1/final/$1.v
CHECK_DEF         = $(BUILD)/$1/final/$1.def
CHECK_TREE        = 1
endif

# Sign-off's extraction is used once a whole sign-off has run at
# every level, else the routed flow's own.
# A speed grade's runs carry its name after the level's (SIGNOFF_SUFFIX).
SIGNOFF_ROOT     ?= $(BUILD)/signoff
SIGNOFF_SUFFIX   ?=
SIGNOFF_SPEFS     := $(foreach level,$(LEVELS),$(foreach tag,SS FF,$(SIGNOFF_ROOT)/$(level)$(SIGNOFF_SUFFIX)/parasitics/$(tag).spef))
CHECK_PARASITICS ?= $(if $(filter-out $(wildcard $(SIGNOFF_SPEFS)),$(SIGNOFF_SPEFS)),flow,signoff)

SPEF_signoff      = $(SIGNOFF_ROOT)/$1$(SIGNOFF_SUFFIX)/parasitics/$(if $(filter slow,$2),SS,FF).spef
SPEF_flow         = $(BUILD)/$1/final/$1.spef
SPEF_estimate     = $(CHECKS_DIR)/spef/$1.spef
CHECK_SPEF        = $(call SPEF_$(CHECK_PARASITICS),$1,$2)

PARASITICS_signoff  := sign-off extraction, build/signoff/LEVEL/parasitics/CORNER.spef
PARASITICS_flow     := routed flow extraction, build/LEVEL/final/LEVEL.spef
PARASITICS_estimate := placement estimates of the placed layout
PARASITICS_LABEL     = $(PARASITICS_$(CHECK_PARASITICS))

# With sign-off's parasitics the netlist is the one sign-off extracted.
FLAT_NETLIST      = $(if $(filter signoff,$(CHECK_PARASITICS)),$(SIGNOFF_ROOT)/$1$(SIGNOFF_SUFFIX)/layout/final.v,$(call CHECK_NETLIST,$1))

# --------------------------------------------------------------
# Placement estimates
# --------------------------------------------------------------

define estimate_spefs
	@if [ "$(CHECK_PARASITICS)" = estimate ]; then \
	  mkdir -p $(CHECKS_DIR)/spef; \
	  for level in $(LEVELS); do \
	    views=""; [ $$level = $(TOP_LEVEL) ] && views="$(call VIEW_DIRS,$(TOP_LEVEL))"; \
	    LEVEL=$$level BUILD_DIR=$(CHECKS_DIR)/spef/$$level THREADS=$(CHECK_THREADS) PARTITION_VIEWS="$$views" \
	      DATABASE=$(BUILD)/$$level/place.odb SPEF=$(CHECKS_DIR)/spef/$$level.spef \
	      $(PNR) -exit scripts/estimate_spef.tcl > $(CHECKS_DIR)/spef/$$level.log 2>&1 \
	      || echo "estimate of $$level parasitics failed, see $(CHECKS_DIR)/spef/$$level.log"; \
	  done; \
	fi
endef

# --------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------

FLAT_DIR      := $(CHECKS_DIR)/flat
FLAT_NETLISTS  = $(foreach level,$(TOP_LEVEL) $(PARTITIONS),$(call FLAT_NETLIST,$(level)))
FLAT_SPEFS     = . $(call CHECK_SPEF,$(TOP_LEVEL),$1) \
                 $(foreach entry,$(PARTITION_OF),$(firstword $(subst :, ,$(entry))) \
                   $(call CHECK_SPEF,$(lastword $(subst :, ,$(entry))),$1))
FLAT_SESSIONS := func.slow func.fast shift.slow shift.fast
FLAT_TIMER     = $(PNR) -exit
FLAT_HOLD_MIN_PS ?= 0

define flat_session
	@TOP=$(TOP_LEVEL) MODE=$1 CORNER=$2 REPORT=$(FLAT_DIR)/$1.$2.rpt NETLISTS="$(FLAT_NETLISTS)" \
	  PARASITICS="$(PARASITICS_LABEL)" SPEFS="$(call FLAT_SPEFS,$2)" SDC=$(CONSTRAINTS)/$(TOP_LEVEL).$1.sdc \
	  CLOCK_TREE=$(CHECK_TREE) timeout $(CHECK_TIMEOUT) $(FLAT_TIMER) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$1.$2.log 2>&1 || true

endef

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	$(estimate_spefs)
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(basename $(session)),$(subst .,,$(suffix $(session)))))
	@python3 scripts/flat_report.py --hold-min $(FLAT_HOLD_MIN_PS) $(addprefix $(FLAT_DIR)/,$(addsuffix .log,$(FLAT_SESSIONS)))

# OpenSTA as a second timer on the same netlists, parasitics and
# constraints. Shift mode is left out, because OpenSTA passes no clock
# edge through a clock gate whose enable is held at 1 and so leaves
# most registers of the partitions untimed in that mode.
.PHONY: flat-timing-opensta
flat-timing-opensta:
	@$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(CHECKS_DIR)/opensta \
	  'FLAT_TIMER=$(STA) -no_splash -exit' 'FLAT_SESSIONS=func.slow func.fast'

# The partitions' port budgets against what the top takes of them, read
# off the same flat sessions (plan, section 9).
BUDGET_DIR := $(CHECKS_DIR)/budgets

define budget_session
	@TOP=$(TOP_LEVEL) MODE=func CORNER=$1 REPORT=$(BUDGET_DIR)/func.$1.rpt NETLISTS="$(FLAT_NETLISTS)" \
	  PARASITICS="$(PARASITICS_LABEL)" SPEFS="$(call FLAT_SPEFS,$1)" SDC=$(CONSTRAINTS)/$(TOP_LEVEL).func.sdc \
	  CLOCK_TREE=$(CHECK_TREE) BUDGETS=$(BUDGET_DIR)/func.$1.txt timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/flat_timing.tcl \
	  > $(BUDGET_DIR)/func.$1.log 2>&1 || { tail -n 5 $(BUDGET_DIR)/func.$1.log; exit 1; }

endef

.PHONY: port-budgets
port-budgets:
	@rm -rf $(BUDGET_DIR)
	@mkdir -p $(BUDGET_DIR)
	$(estimate_spefs)
	$(call budget_session,slow)
	$(call budget_session,fast)
	@cat $(BUDGET_DIR)/func.slow.txt $(BUDGET_DIR)/func.fast.txt

# --------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------

# The kit models its cells in RVT only. The LVT and SLVT cells are
# the same functions, so run-time copies take their names.
CELL_DIR      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_RVT      := $(wildcard $(CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS   := $(CELL_RVT) $(CHECKS_DIR)/cells/asap7sc7p5t_L.v $(CHECKS_DIR)/cells/asap7sc7p5t_SL.v
MACRO_MODELS  := models/fakeregfile_64x64.v

$(CHECKS_DIR)/cells/asap7sc7p5t_%.v: $(CELL_RVT)
	@mkdir -p $(dir $@)
	@test -n "$(CELL_RVT)" || { echo "no cell models in $(CELL_DIR)"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_RVT) > $@

SCAN_DIR          := $(CHECKS_DIR)/scan
SCAN_CHAINS_pair_slice     := 1
SCAN_CHAINS_mesh_port_unit := 2
SCAN_CHAINS_zingel_cds     := 8
SCAN_NETLISTS      = $(foreach level,$1 $(if $(filter $(TOP_LEVEL),$1),$(PARTITIONS)),$(call CHECK_NETLIST,$(level)))

# Traces the level's chains, shifts through them, and judges the log.
define scan_level
	python3 scripts/scan_chains.py bench --top $1 $(addprefix --netlist ,$(SCAN_NETLISTS)) \
	  --chains $(SCAN_DIR)/$1.json --bench $(SCAN_DIR)/$1_tb.sv \
	  && { timeout $(CHECK_TIMEOUT) $(SIM_GATES) scan_tb $(SCAN_DIR)/$1_tb.sv $(SCAN_NETLISTS) $(CELL_MODELS) $(MACRO_MODELS) \
	         > $(SCAN_DIR)/$1.log 2>&1; \
	       python3 scripts/scan_chains.py judge --top $1 --chains $(SCAN_DIR)/$1.json --log $(SCAN_DIR)/$1.log \
	         --expect $(SCAN_CHAINS_$1); }
endef

.PHONY: scan-sim
scan-sim: $(CHECKS_DIR)/cells/asap7sc7p5t_L.v $(CHECKS_DIR)/cells/asap7sc7p5t_SL.v
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@failed=0; \
	$(foreach level,$(LEVELS),echo "scan-sim: $(level)"; $(call scan_level,$(level)) || failed=$$((failed + 1));) \
	echo "scan-sim: $$(( $(words $(LEVELS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Four-state reset check
# --------------------------------------------------------------

XCHECK_DIR       := $(CHECKS_DIR)/xcheck
XCHECK_FCLK_NS   ?= 0.941
XCHECK_CONTROLS  := _valid$$|_credit$$|^ahb_hreadyout$$|^ahb_hresp$$|^si_fault$$|^si_fault_status$$|^scan_out$$
XCHECK_OPTIONS   := --top $(TOP_LEVEL) --clock fclk=$(XCHECK_FCLK_NS) --clock sclk=4.0 --reset frst_n --reset srst_n \
                    --idle-high ahb_hready --control '$(XCHECK_CONTROLS)'
XCHECK_SOURCE     = rtl/$(TOP_LEVEL).v
XCHECK_RTL        = $(sort $(wildcard rtl/*.v)) models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v
XCHECK_NETLISTS   = $(SCAN_NETLISTS)
XCHECK_REQUIRED  ?= 0

# One run on the RTL, and one on the final netlists where they exist.
# With XCHECK_REQUIRED=1, as make signoff sets it, a missing netlist fails.
.PHONY: xcheck
xcheck: $(CHECKS_DIR)/cells/asap7sc7p5t_L.v $(CHECKS_DIR)/cells/asap7sc7p5t_SL.v
	@rm -rf $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	python3 scripts/xcheck.py bench $(XCHECK_OPTIONS) --source $(XCHECK_SOURCE) --label rtl \
	  --ports $(XCHECK_DIR)/rtl.json --bench $(XCHECK_DIR)/rtl_tb.sv \
	  && { timeout $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) xcheck_tb $(XCHECK_DIR)/rtl_tb.sv $(XCHECK_RTL) > $(XCHECK_DIR)/rtl.log 2>&1; \
	       python3 scripts/xcheck.py judge --top $(TOP_LEVEL) --ports $(XCHECK_DIR)/rtl.json --log $(XCHECK_DIR)/rtl.log --label rtl; } \
	  || failed=$$((failed + 1)); \
	missing=""; for file in $(call XCHECK_NETLISTS,$(TOP_LEVEL)); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "xcheck netlist: no netlist$$missing"; \
	  [ $(XCHECK_REQUIRED) = 0 ] || failed=$$((failed + 1)); \
	else \
	  python3 scripts/xcheck.py bench $(XCHECK_OPTIONS) --source $(call CHECK_NETLIST,$(TOP_LEVEL)) --label netlist \
	    --ports $(XCHECK_DIR)/netlist.json --bench $(XCHECK_DIR)/netlist_tb.sv \
	    && { timeout $(CHECK_TIMEOUT) $(SIM_GATES) xcheck_tb $(XCHECK_DIR)/netlist_tb.sv $(call XCHECK_NETLISTS,$(TOP_LEVEL)) \
	           $(CELL_MODELS) $(MACRO_MODELS) > $(XCHECK_DIR)/netlist.log 2>&1; \
	         python3 scripts/xcheck.py judge --top $(TOP_LEVEL) --ports $(XCHECK_DIR)/netlist.json \
	           --log $(XCHECK_DIR)/netlist.log --label netlist; } \
	    || failed=$$((failed + 1)); \
	fi; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Layout targets
# --------------------------------------------------------------

TARGETS_DIR := $(CHECKS_DIR)/targets

define targets_session
	@LEVEL=$1 CORNER=$2 HARDENED=$(if $(filter $(TOP_LEVEL),$1),1,0) PARTITION_VIEWS="$(call VIEW_DIRS,$1)" \
	  DEF=$(call CHECK_DEF,$1) SPEFS=". $(call CHECK_SPEF,$1,$2)" PARASITICS="$(PARASITICS_LABEL)" \
	  SDC=$(CONSTRAINTS)/$1.func.sdc timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/targets.tcl \
	  > $(TARGETS_DIR)/$1.$2.log 2>&1 || true

endef

.PHONY: targets
targets:
	@rm -rf $(TARGETS_DIR)
	@mkdir -p $(TARGETS_DIR)
	$(estimate_spefs)
	$(foreach level,$(LEVELS),$(foreach corner,slow fast,$(call targets_session,$(level),$(corner))))
	@python3 scripts/targets_report.py $(foreach level,$(LEVELS),$(TARGETS_DIR)/$(level).slow.log $(TARGETS_DIR)/$(level).fast.log)

# --------------------------------------------------------------
# Bad inputs of the check scripts
# --------------------------------------------------------------

# Each script runs on its case in tests/cases/ and must fail, with
# every line of the case's expect file in its output.
SELFTEST_DIR := $(CHECKS_DIR)/selftest
CASES        := tests/cases

define selftest_verdict
	if [ $$status -eq 0 ]; then \
	  echo "FAIL $1: passed its bad input"; failed=$$((failed + 1)); \
	else \
	  missing=0; \
	  while IFS= read -r reason; do \
	    case "$$reason" in ''|'#'*) continue;; esac; \
	    grep -qF -- "$$reason" $(SELFTEST_DIR)/$1.out || { echo "FAIL $1: no '$$reason' in $(SELFTEST_DIR)/$1.out"; missing=1; }; \
	  done < $(CASES)/$1_bad/expect; \
	  if [ $$missing -eq 0 ]; then echo "PASS $1: failed as expected"; passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	fi
endef

.PHONY: scripts-selftest
scripts-selftest: $(CHECKS_DIR)/cells/asap7sc7p5t_L.v $(CHECKS_DIR)/cells/asap7sc7p5t_SL.v
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)/flat $(SELFTEST_DIR)/targets
	@passed=0; failed=0; \
	TOP=case_top MODE=func CORNER=slow REPORT=$(SELFTEST_DIR)/flat/func.slow.rpt \
	  NETLISTS="$(CASES)/flat_timing_bad/top.v $(CASES)/flat_timing_bad/part.v" PARASITICS=none SPEFS="" \
	  SDC=$(CASES)/flat_timing_bad/func.sdc CLOCK_TREE=0 $(FLAT_TIMER) scripts/flat_timing.tcl \
	  > $(SELFTEST_DIR)/flat/func.slow.log 2>&1; \
	python3 scripts/flat_report.py $(SELFTEST_DIR)/flat/func.slow.log > $(SELFTEST_DIR)/flat_timing.out 2>&1; \
	status=$$?; $(call selftest_verdict,flat_timing); \
	python3 scripts/flat_report.py --hold-min 3 $(CASES)/flat_hold_floor_bad/func.fast.log \
	  > $(SELFTEST_DIR)/flat_hold_floor.out 2>&1; \
	status=$$?; $(call selftest_verdict,flat_hold_floor); \
	{ python3 scripts/scan_chains.py bench --top case_chain --netlist $(CASES)/scan_sim_bad/chain.v \
	    --chains $(SELFTEST_DIR)/scan.json --bench $(SELFTEST_DIR)/scan_tb.sv \
	  && $(SIM_GATES) scan_tb $(SELFTEST_DIR)/scan_tb.sv $(CASES)/scan_sim_bad/chain.v $(CELL_MODELS) > $(SELFTEST_DIR)/scan.log 2>&1; \
	  python3 scripts/scan_chains.py judge --top case_chain --chains $(SELFTEST_DIR)/scan.json \
	    --log $(SELFTEST_DIR)/scan.log --expect 1; } > $(SELFTEST_DIR)/scan_sim.out 2>&1; \
	status=$$?; $(call selftest_verdict,scan_sim); \
	{ python3 scripts/xcheck.py bench --top case_top --source $(CASES)/xcheck_bad/case_top.v --clock fclk=0.941 \
	    --clock sclk=4.0 --reset frst_n --reset srst_n --control '$(XCHECK_CONTROLS)' --label case \
	    --ports $(SELFTEST_DIR)/xcheck.json --bench $(SELFTEST_DIR)/xcheck_tb.sv \
	  && $(SIM_FOUR_STATE) xcheck_tb $(SELFTEST_DIR)/xcheck_tb.sv $(CASES)/xcheck_bad/case_top.v > $(SELFTEST_DIR)/xcheck.log 2>&1; \
	  python3 scripts/xcheck.py judge --top case_top --ports $(SELFTEST_DIR)/xcheck.json \
	    --log $(SELFTEST_DIR)/xcheck.log --label case; } > $(SELFTEST_DIR)/xcheck.out 2>&1; \
	status=$$?; $(call selftest_verdict,xcheck); \
	LEVEL=case CORNER=slow HARDENED=1 PARTITION_VIEWS="" DEF=$(CASES)/targets_bad/case.def SPEFS="" PARASITICS=none \
	  SDC=$(CASES)/targets_bad/func.sdc $(PNR) -exit scripts/targets.tcl > $(SELFTEST_DIR)/targets/case.slow.log 2>&1; \
	python3 scripts/targets_report.py $(SELFTEST_DIR)/targets/case.slow.log > $(SELFTEST_DIR)/targets.out 2>&1; \
	status=$$?; $(call selftest_verdict,targets); \
	echo "scripts-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Sign-off of every level
# --------------------------------------------------------------

# Each item runs whatever failed before it, and the tally comes last.
# Only SIGNOFF PASS counts as a pass of the sign-off command. The two
# partitions are independent, so their layouts and their sign-off runs
# go side by side (the jobs field of an item); the top follows them.
# Each item's wall time is printed, and the whole run's at the end.
# A run records its figures in runs/signoff.csv. A release run
# (SIGNOFF_FLAGS=--release) compares them with that record instead, so
# it follows a recorded run whose figures have been committed.
SIGNOFF_LOG    := $(BUILD)/signoff/logs
SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?= --record
SIGNOFF_ITEMS  := synth:synth:3 \
                  flow-partitions:layout-partitions:2 \
                  flow-zingel_cds:layout-zingel_cds:1 \
                  signoff-partitions:signoff-run-partitions:2 \
                  signoff-zingel_cds:signoff-run-zingel_cds:1 \
                  scan-sim:scan-sim:1 xcheck:xcheck:1 flat-timing:flat-timing:1 targets:targets:1 \
                  $(SIGNOFF_ECO_ITEMS)

define signoff_run
.PHONY: signoff-run-$1
signoff-run-$1:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/$1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$1 > $(SIGNOFF_LOG)/$1.run.log 2>&1 || true
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log | grep -q '^SIGNOFF PASS'
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_run,$(level))))

.PHONY: signoff-run-partitions layout-zingel_cds
signoff-run-partitions: $(addprefix signoff-run-,$(filter-out $(TOP_LEVEL),$(LEVELS)))
layout-zingel_cds: gds-zingel_cds views-zingel_cds

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@passed=0; failed=0; results=""; begin=$$(date +%s); \
	echo "signoff: commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
	for item in $(SIGNOFF_ITEMS); do \
	  name=$${item%%:*}; rest=$${item#*:}; target=$${rest%%:*}; jobs=$${rest##*:}; log=$(SIGNOFF_LOG)/$$name.log; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j $$jobs $$target XCHECK_REQUIRED=1 CHECK_STAGE=final > $$log 2>&1; then \
	    verdict="PASS $$name"; passed=$$((passed + 1)); \
	  elif grep -q "No rule to make target '$$target'" $$log; then \
	    verdict="FAIL $$name: the flow has no target $$target"; failed=$$((failed + 1)); \
	  else \
	    verdict="FAIL $$name: see $$log"; failed=$$((failed + 1)); \
	  fi; \
	  echo "signoff: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  results="$$results|$$verdict"; \
	done; \
	echo "$$results" | tr '|' '\n' | sed '/^$$/d'; \
	echo "signoff: wall time $$(( ($$(date +%s) - begin) / 60 )) min"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# IR drop against other bump patterns
# --------------------------------------------------------------

# The top's configuration holds the feed model of the integration
# notes. These runs take the same layout with other patterns, for the
# drop's sensitivity to the chip's bumps, and need the partitions'
# whole sign-off runs in place for their power.
IR_DIR       := $(BUILD)/signoff/ir_sensitivity
IR_PATTERNS  := sites:--pattern@sites checkerboard40:--pattern@checkerboard@--pitch@40 \
                checkerboard60:--pattern@checkerboard@--pitch@60@--x0@22.8@--y0@30

.PHONY: ir-sensitivity
ir-sensitivity:
	@mkdir -p $(IR_DIR)
	@for entry in $(IR_PATTERNS); do \
	  name=$${entry%%:*}; args=$$(echo "$${entry#*:}" | tr '@' ' '); \
	  python3 scripts/bump_sources.py $$args --config signoff/$(TOP_LEVEL).toml --out $(IR_DIR)/$(TOP_LEVEL)_$$name.toml || exit 1; \
	  signoff run $(IR_DIR)/$(TOP_LEVEL)_$$name.toml --only power,ir -j 3 --out $(IR_DIR)/$$name > $(IR_DIR)/$$name.log 2>&1 & \
	done; wait; \
	for entry in $(IR_PATTERNS); do \
	  name=$${entry%%:*}; \
	  python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["ir"]["items"]; \
	    print("ir-sensitivity " + sys.argv[2] + ": " + "; ".join(i["name"] + " " + i["text"] for i in items))' \
	    $(IR_DIR)/$$name/report.json $$name || echo "ir-sensitivity $$name: no ir report, see $(IR_DIR)/$$name.log"; \
	done
