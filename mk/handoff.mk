# ==============================================================
# handoff.mk   Hand-off views of the repaired revisions
# ==============================================================

HANDOFF            := $(BUILD)/handoff
HANDOFF_CHECK_DIR  := $(BUILD)/handoff_check
HANDOFF_REVISIONS  ?= f1125_r base_r
HANDOFF_ALL        := f1125_r base_r
HANDOFF_LEVELS     ?= $(LEVELS)
HANDOFF_MODES      := func shift
HANDOFF_THREADS    ?= 3
HANDOFF_TOLERANCE  ?= 1
STA                ?= sta

# --------------------------------------------------------------
# Revisions
# --------------------------------------------------------------

# Each level of a revision has a layout folder, with final/ and views/
# beneath it, and a whole sign-off run of that layout. Only revisions
# that carry the repairs are delivered. The revisions of releases 1.0
# (base, eco), 1.1 (eco_c, eco_abc) and 2.0 (f1125), and f1125_d, are
# kept as the records of those releases and are delivered by make
# handoff at their release commits.

# Revision f1125_r is f1125_d's RTL with the repairs, every level laid
# out again from synthesis under build/f1125_r, with the grade's
# constraints but for the top's resets.
HANDOFF_LAYOUT_f1125_r_pair_slice      ?= $(BUILD)/f1125_r/pair_slice
HANDOFF_LAYOUT_f1125_r_mesh_port_unit  ?= $(BUILD)/f1125_r/mesh_port_unit
HANDOFF_LAYOUT_f1125_r_zingel_cds      ?= $(BUILD)/f1125_r/zingel_cds
HANDOFF_SIGNOFF_f1125_r_pair_slice     ?= $(BUILD)/signoff/pair_slice_f1125_r
HANDOFF_SIGNOFF_f1125_r_mesh_port_unit ?= $(BUILD)/signoff/mesh_port_unit_f1125_r
HANDOFF_SIGNOFF_f1125_r_zingel_cds     ?= $(BUILD)/signoff/zingel_cds_f1125_r
HANDOFF_CONSTRAINTS_f1125_r            := constraints/f1125_r

# Revision base_r is the base RTL with the same repairs, every level
# laid out again from synthesis under build/base_r at the base period,
# with the base constraints but for the top's resets.
HANDOFF_LAYOUT_base_r_pair_slice       ?= $(BUILD)/base_r/pair_slice
HANDOFF_LAYOUT_base_r_mesh_port_unit   ?= $(BUILD)/base_r/mesh_port_unit
HANDOFF_LAYOUT_base_r_zingel_cds       ?= $(BUILD)/base_r/zingel_cds
HANDOFF_SIGNOFF_base_r_pair_slice      ?= $(BUILD)/signoff/pair_slice_base_r
HANDOFF_SIGNOFF_base_r_mesh_port_unit  ?= $(BUILD)/signoff/mesh_port_unit_base_r
HANDOFF_SIGNOFF_base_r_zingel_cds      ?= $(BUILD)/signoff/zingel_cds_base_r
HANDOFF_CONSTRAINTS_base_r             := constraints/base_r

HANDOFF_PAIRS   = $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(revision)-,$(HANDOFF_LEVELS)))
HANDOFF_COMMIT  = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- constraints scripts/handoff_sdc.tcl \
                    scripts/handoff_session.tcl || echo ', with local changes to constraints or generator')

# Files of level $2 in revision $1, and its constraints in mode $3
handoff_sdc_file = $(or $(HANDOFF_CONSTRAINTS_$1),constraints)/$2.$3.sdc
handoff_final   = $(HANDOFF_LAYOUT_$1_$2)/final/$2
handoff_views   = $(HANDOFF_LAYOUT_$1_$2)/views/$2
handoff_parts   = $(if $(filter $(TOP_LEVEL),$2),$(foreach part,$(PARTITIONS),$(part):$(HANDOFF_LAYOUT_$1_$(part))/views))
handoff_partlib = $(if $(filter $(TOP_LEVEL),$2),$(foreach part,$(PARTITIONS),\
                    $(addprefix $(HANDOFF_LAYOUT_$1_$(part))/views/$(part),.lef .slow.lib .typical.lib .fast.lib)))

# --------------------------------------------------------------
# One level of one revision
# --------------------------------------------------------------

# The router reads the committed SDC on the final netlist and SPEF with
# the clock tree taken as built, and writes it back as plain SDC.
define handoff_sdc
LEVEL=$2 NETLIST=$(call handoff_final,$1,$2).v SPEF=$(call handoff_final,$1,$2).spef \
  PARTITIONS="$(call handoff_parts,$1,$2)" THREADS=$(HANDOFF_THREADS) SDC=$(call handoff_sdc_file,$1,$2,$3) \
  OUT=$(HANDOFF)/$1/.$2.new/$2.$3.sdc RAW=$(HANDOFF_CHECK_DIR)/$1/$2/$3.original.sdc \
  FIGURES=$(HANDOFF_CHECK_DIR)/$1/$2/$3.original.txt SDC_LABEL=$(call handoff_sdc_file,$1,$2,$3) \
  SDC_SUM=$$$$(sha256sum < $(call handoff_sdc_file,$1,$2,$3) | cut -c1-64) \
  NETLIST_SUM=$$$$(sha256sum < $(call handoff_final,$1,$2).v | cut -c1-64) \
  SPEF_SUM=$$$$(sha256sum < $(call handoff_final,$1,$2).spef | cut -c1-64) COMMIT="$(HANDOFF_COMMIT)" \
  $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/$1/$2/$3.generate.log 2>&1 \
  && grep '^handoff_sdc:' $(HANDOFF_CHECK_DIR)/$1/$2/$3.generate.log \
  || { tail -n 5 $(HANDOFF_CHECK_DIR)/$1/$2/$3.generate.log; exit 1; };
endef

# The level is assembled in a hidden folder and moved into place only
# when every step has passed, so a failed level leaves no folder.
define handoff_level
.PHONY: handoff-$1-$2
handoff-$1-$2:
	@rm -rf $(HANDOFF)/$1/$2 $(HANDOFF)/$1/.$2.new $(HANDOFF_CHECK_DIR)/$1/$2
	@mkdir -p $(HANDOFF)/$1/.$2.new/pins $(HANDOFF_CHECK_DIR)/$1/$2
	@python3 scripts/handoff.py verify --label $1/$2 \
	  --require $(addprefix $(call handoff_final,$1,$2),.gds .v .spef .def) \
	    $(addprefix $(call handoff_views,$1,$2),.lef .slow.lib .typical.lib .fast.lib) \
	    $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_file,$1,$2,$(mode))) $(call handoff_partlib,$1,$2) \
	  --views-stamp $(HANDOFF_LAYOUT_$1_$2)/stamps/views.sum \
	  --views $(addprefix $(call handoff_views,$1,$2),.lef .slow.lib .typical.lib .fast.lib) \
	  --signoff $(HANDOFF_SIGNOFF_$1_$2) \
	  --signed $(addprefix $(call handoff_final,$1,$2),.def .gds) $(call handoff_partlib,$1,$2) \
	  --modes $(HANDOFF_MODES) \
	  --timing-report $(HANDOFF)/$1/.$2.new/$2.timing.rpt --ir-report $(HANDOFF)/$1/.$2.new/$2.ir.rpt
	@cp $(addprefix $(call handoff_final,$1,$2),.gds .v .spef) \
	  $(addprefix $(call handoff_views,$1,$2),.lef .slow.lib .typical.lib .fast.lib) $(HANDOFF)/$1/.$2.new/
	@python3 scripts/pin_order.py $(call handoff_final,$1,$2).def $(HANDOFF)/$1/.$2.new/pins \
	  > $(HANDOFF_CHECK_DIR)/$1/$2/pins.log 2>&1 || { cat $(HANDOFF_CHECK_DIR)/$1/$2/pins.log; exit 1; }
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$1,$2,$(mode)))
	@{ echo "level       $2"; echo "revision    $1"; echo "commit      $(HANDOFF_COMMIT)"; \
	   echo "layout      $(HANDOFF_LAYOUT_$1_$2)/final"; echo "views       $(HANDOFF_LAYOUT_$1_$2)/views"; \
	   echo "sign-off    $(HANDOFF_SIGNOFF_$1_$2)"; \
	   echo "constraints $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_file,$1,$2,$(mode)))"; } > $(HANDOFF)/$1/.$2.new/SOURCES
	@cd $(HANDOFF)/$1/.$2.new && find . -type f ! -name MANIFEST.sha256 -printf '%P\n' | sort | xargs sha256sum > MANIFEST.sha256
	@mv $(HANDOFF)/$1/.$2.new $(HANDOFF)/$1/$2
	@cd $(HANDOFF)/$1/$2 && sha256sum $(foreach mode,$(HANDOFF_MODES),$2.$(mode).sdc) > $(abspath $(HANDOFF_CHECK_DIR))/$1/$2/delivered.sha256
	@echo "handoff $1/$2: delivered in $(HANDOFF)/$1/$2"
endef

$(foreach revision,$(HANDOFF_ALL),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

# --------------------------------------------------------------
# All levels
# --------------------------------------------------------------

# The folder is emptied first, so that it holds only what this run
# delivered. Every level is tried, and the tally comes last.
.PHONY: handoff
handoff:
	@rm -rf $(HANDOFF)
	@passed=0; failed=0; \
	for pair in $(HANDOFF_PAIRS); do \
	  if $(MAKE) --no-print-directory handoff-$$pair; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "handoff $${pair%%-*}/$${pair#*-}: not delivered"; failed=$$((failed + 1)); \
	    rm -rf $(HANDOFF)/$${pair%%-*}/.$${pair#*-}.new; \
	  fi; \
	done; \
	echo "handoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Standalone SDC check
# --------------------------------------------------------------

# OpenSTA reads each delivered SDC on the delivered netlist and SPEF,
# with nothing of the helper loaded, and writes back the constraints
# that it holds. These must equal those of the session that generated
# the file, and every reference pin must carry the rising clock edge at
# every corner. The router reads the delivered file too, and its worst
# slacks must match the generating session's within HANDOFF_TOLERANCE
# ps. OpenSTA's slacks are listed beside them but not judged, since the
# two timers differ by more than that on the same constraints.
define handoff_check_session
{ LEVEL=$2 NETLIST=$(HANDOFF)/$1/$2/$2.v SPEF=$(HANDOFF)/$1/$2/$2.spef \
  PARTITIONS="$(if $(filter $(TOP_LEVEL),$2),$(foreach part,$(PARTITIONS),$(part):$(HANDOFF)/$1/$(part)))" \
  SDC=$(HANDOFF)/$1/$2/$2.$3.sdc FIGURES=$(HANDOFF_CHECK_DIR)/$1/$2/$3.$4.txt \
  DUMP=$(HANDOFF_CHECK_DIR)/$1/$2/$3.$4.sdc THREADS=1 $5 > $(HANDOFF_CHECK_DIR)/$1/$2/$3.$4.log 2>&1 \
  || { echo "handoff-check $1/$2/$3: $4 session failed, see $(HANDOFF_CHECK_DIR)/$1/$2/$3.$4.log"; \
       grep -E '^(handoff_check|session):' $(HANDOFF_CHECK_DIR)/$1/$2/$3.$4.log | head -n 4; }; } $6
endef

define handoff_check_level
.PHONY: handoff-check-$1-$2
handoff-check-$1-$2:
	@test -d $(HANDOFF)/$1/$2 || { echo "handoff-check $1/$2: not delivered, see make handoff"; exit 1; }
	@test -f $(HANDOFF_CHECK_DIR)/$1/$2/delivered.sha256 \
	  || { echo "handoff-check $1/$2: no record of the generating session in $(HANDOFF_CHECK_DIR)/$1/$2"; exit 1; }
	@cd $(HANDOFF)/$1/$2 && sha256sum --quiet -c $(abspath $(HANDOFF_CHECK_DIR))/$1/$2/delivered.sha256 \
	  || { echo "handoff-check $1/$2: the delivered SDC is not the one whose session was recorded"; exit 1; }
	@rm -f $(foreach mode,$(HANDOFF_MODES),$(addprefix $(HANDOFF_CHECK_DIR)/$1/$2/$(mode).,sta.txt sta.sdc router.txt router.sdc))
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_check_session,$1,$2,$(mode),sta,$(STA) -no_splash -exit scripts/handoff_check.tcl,&)) \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_check_session,$1,$2,$(mode),router,$(PNR) -exit scripts/handoff_check.tcl,;)) \
	wait
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/handoff.py compare --label $1/$2/$(mode) --tolerance $(HANDOFF_TOLERANCE) \
	  --original $(HANDOFF_CHECK_DIR)/$1/$2/$(mode).original.txt --original-sdc $(HANDOFF_CHECK_DIR)/$1/$2/$(mode).original.sdc \
	  --router $(HANDOFF_CHECK_DIR)/$1/$2/$(mode).router.txt --sta $(HANDOFF_CHECK_DIR)/$1/$2/$(mode).sta.txt \
	  --sta-sdc $(HANDOFF_CHECK_DIR)/$1/$2/$(mode).sta.sdc || failed=1;) \
	test $$$$failed -eq 0
endef

$(foreach revision,$(HANDOFF_ALL),$(foreach level,$(LEVELS),$(eval $(call handoff_check_level,$(revision),$(level)))))

.PHONY: handoff-check
handoff-check:
	@passed=0; failed=0; \
	for pair in $(HANDOFF_PAIRS); do \
	  if $(MAKE) --no-print-directory handoff-check-$$pair; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "handoff-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------

# The check case is generated like a level and checked as delivered,
# which must pass. Its delay case has the first -max input delay 40 ps
# later, its pin case counts every port delay from a register on the
# falling clock edge, and its gate case holds the clock gate's test
# enable at 1 again; all three must fail. The test enable reaches the
# gate through two inverters. The held case has a NAND gate in place of
# the second, and its generation must fail. The verify case must fail for every reason that its expect
# file lists.
HANDOFF_SELFTEST_DIR := $(HANDOFF_CHECK_DIR)/selftest
HANDOFF_CHECK_CASE   := tests/cases/handoff_check_bad
HANDOFF_VERIFY_CASE  := tests/cases/handoff_verify_bad
HANDOFF_CHECK_CASES  := good delay pin gate

define handoff_selftest_session
{ LEVEL=case_top NETLIST=$(HANDOFF_CHECK_CASE)/case.v SPEF= PARTITIONS= THREADS=1 \
  SDC=$(HANDOFF_SELFTEST_DIR)/$1/case_top.func.sdc FIGURES=$(HANDOFF_SELFTEST_DIR)/$1/func.$2.txt \
  DUMP=$(HANDOFF_SELFTEST_DIR)/$1/func.$2.sdc $3 > $(HANDOFF_SELFTEST_DIR)/$1/func.$2.log 2>&1; }
endef

# Every line of the expect file $2 must be in the output of case $1.
define handoff_selftest_verdict
if [ "$$(cat $(HANDOFF_SELFTEST_DIR)/$1.status)" = 0 ]; then \
  echo "FAIL $1: passed its bad input"; failed=$$((failed + 1)); \
else \
  missing=0; \
  while IFS= read -r reason; do \
    case "$$reason" in ''|'#'*) continue;; esac; \
    grep -qF -- "$$reason" $(HANDOFF_SELFTEST_DIR)/$1.out \
      || { echo "FAIL $1: no '$$reason' in $(HANDOFF_SELFTEST_DIR)/$1.out"; missing=1; }; \
  done < $2; \
  if [ $$missing -eq 0 ]; then echo "PASS $1: failed as expected"; passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); fi; \
fi
endef

.PHONY: handoff-selftest
handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST_DIR)
	@mkdir -p $(addprefix $(HANDOFF_SELFTEST_DIR)/,$(HANDOFF_CHECK_CASES))
	@LEVEL=case_top NETLIST=$(HANDOFF_CHECK_CASE)/case.v SPEF= PARTITIONS= THREADS=1 \
	  SDC=$(HANDOFF_CHECK_CASE)/case.func.sdc OUT=$(HANDOFF_SELFTEST_DIR)/good/case_top.func.sdc \
	  RAW=$(HANDOFF_SELFTEST_DIR)/func.original.sdc FIGURES=$(HANDOFF_SELFTEST_DIR)/func.original.txt \
	  SDC_LABEL=$(HANDOFF_CHECK_CASE)/case.func.sdc SDC_SUM=$$(sha256sum < $(HANDOFF_CHECK_CASE)/case.func.sdc | cut -c1-64) \
	  NETLIST_SUM=$$(sha256sum < $(HANDOFF_CHECK_CASE)/case.v | cut -c1-64) \
	  SPEF_SUM=none COMMIT="$(HANDOFF_COMMIT)" $(PNR) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_SELFTEST_DIR)/generate.log 2>&1 || { tail -n 5 $(HANDOFF_SELFTEST_DIR)/generate.log; exit 1; }
	@awk '!done && /^set_input_delay / && / -max / { $$2 = sprintf("%.4f", $$2 + 40); done = 1 } { print }' \
	  $(HANDOFF_SELFTEST_DIR)/good/case_top.func.sdc > $(HANDOFF_SELFTEST_DIR)/delay/case_top.func.sdc
	@sed 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {r3/CLK}]|' \
	  $(HANDOFF_SELFTEST_DIR)/good/case_top.func.sdc > $(HANDOFF_SELFTEST_DIR)/pin/case_top.func.sdc
	@{ cat $(HANDOFF_SELFTEST_DIR)/good/case_top.func.sdc; echo 'set_case_analysis 1 [get_ports {test_mode}]'; } \
	  > $(HANDOFF_SELFTEST_DIR)/gate/case_top.func.sdc
	@sed 's|INVx1_ASAP7_75t_R test_restore (\.A(test_mode_n),|NAND2x1_ASAP7_75t_R test_restore (.A(test_mode_n), .B(a),|' \
	  $(HANDOFF_CHECK_CASE)/case.v > $(HANDOFF_SELFTEST_DIR)/held.v
	@LEVEL=case_top NETLIST=$(HANDOFF_SELFTEST_DIR)/held.v SPEF= PARTITIONS= THREADS=1 \
	  SDC=$(HANDOFF_CHECK_CASE)/case.func.sdc OUT=$(HANDOFF_SELFTEST_DIR)/held.func.sdc \
	  RAW=$(HANDOFF_SELFTEST_DIR)/held.original.sdc FIGURES=$(HANDOFF_SELFTEST_DIR)/held.original.txt \
	  SDC_LABEL=$(HANDOFF_CHECK_CASE)/case.func.sdc SDC_SUM=none NETLIST_SUM=none SPEF_SUM=none COMMIT="$(HANDOFF_COMMIT)" \
	  $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_SELFTEST_DIR)/handoff_generate_held.out 2>&1; \
	  echo $$? > $(HANDOFF_SELFTEST_DIR)/handoff_generate_held.status
	@$(foreach case,$(HANDOFF_CHECK_CASES),$(call handoff_selftest_session,$(case),sta,$(STA) -no_splash -exit scripts/handoff_check.tcl) & \
	  $(call handoff_selftest_session,$(case),router,$(PNR) -exit scripts/handoff_check.tcl);) wait
	@for case in $(HANDOFF_CHECK_CASES); do \
	  { grep -hE '^handoff_check:' $(HANDOFF_SELFTEST_DIR)/$$case/func.sta.log $(HANDOFF_SELFTEST_DIR)/$$case/func.router.log; \
	    python3 scripts/handoff.py compare --label selftest/$$case --tolerance $(HANDOFF_TOLERANCE) \
	      --original $(HANDOFF_SELFTEST_DIR)/func.original.txt --original-sdc $(HANDOFF_SELFTEST_DIR)/func.original.sdc \
	      --router $(HANDOFF_SELFTEST_DIR)/$$case/func.router.txt --sta $(HANDOFF_SELFTEST_DIR)/$$case/func.sta.txt \
	      --sta-sdc $(HANDOFF_SELFTEST_DIR)/$$case/func.sta.sdc; } > $(HANDOFF_SELFTEST_DIR)/handoff_check_$$case.out 2>&1; \
	  echo $$? > $(HANDOFF_SELFTEST_DIR)/handoff_check_$$case.status; \
	done
	@python3 scripts/handoff.py verify --label selftest/verify \
	  --require $(HANDOFF_VERIFY_CASE)/part.gds $(HANDOFF_VERIFY_CASE)/part.def \
	  --views-stamp $(HANDOFF_VERIFY_CASE)/views.sum --views $(HANDOFF_VERIFY_CASE)/part.lef \
	  --signoff $(HANDOFF_VERIFY_CASE)/signoff --signed $(HANDOFF_VERIFY_CASE)/part.def $(HANDOFF_VERIFY_CASE)/part.gds \
	  --modes func --timing-report $(HANDOFF_SELFTEST_DIR)/part.timing.rpt --ir-report $(HANDOFF_SELFTEST_DIR)/part.ir.rpt \
	  > $(HANDOFF_SELFTEST_DIR)/handoff_verify.out 2>&1; echo $$? > $(HANDOFF_SELFTEST_DIR)/handoff_verify.status
	@passed=0; failed=0; \
	if [ "$$(cat $(HANDOFF_SELFTEST_DIR)/handoff_check_good.status)" = 0 ]; then \
	  echo "PASS handoff_check_good: the delivered case passes"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL handoff_check_good: the delivered case did not pass"; cat $(HANDOFF_SELFTEST_DIR)/handoff_check_good.out; \
	  failed=$$((failed + 1)); \
	fi; \
	$(call handoff_selftest_verdict,handoff_check_delay,$(HANDOFF_CHECK_CASE)/expect.delay); \
	$(call handoff_selftest_verdict,handoff_check_pin,$(HANDOFF_CHECK_CASE)/expect.pin); \
	$(call handoff_selftest_verdict,handoff_check_gate,$(HANDOFF_CHECK_CASE)/expect.gate); \
	$(call handoff_selftest_verdict,handoff_generate_held,$(HANDOFF_CHECK_CASE)/expect.held); \
	$(call handoff_selftest_verdict,handoff_verify,$(HANDOFF_VERIFY_CASE)/expect); \
	echo "handoff-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Registers that OpenSTA leaves without a clock
# --------------------------------------------------------------

# OpenSTA passes no rising edge through a clock gate whose enable or
# test enable is held at 1, so it leaves the registers behind such a
# gate untimed. This counts them for each delivered partition and
# mode, in OpenSTA and in the router, on the delivered files; it is a
# measurement for the integration notes, not a check.
HANDOFF_UNCLOCKED := $(HANDOFF_CHECK_DIR)/unclocked.txt

define handoff_unclocked_session
LEVEL=$$level NETLIST=$(HANDOFF)/$$revision/$$level/$$level.v SPEF=$(HANDOFF)/$$revision/$$level/$$level.spef \
  PARTITIONS= SDC=$(HANDOFF)/$$revision/$$level/$$level.$2.sdc CLOCK=fclk \
  $3 scripts/unclocked_registers.tcl > $(HANDOFF_CHECK_DIR)/$$revision/$$level/$2.unclocked.$1.log 2>&1 &
endef

define handoff_unclocked_line
line=$$(grep '^unclocked_registers:' $(HANDOFF_CHECK_DIR)/$$revision/$$level/$2.unclocked.$1.log) \
  || { echo "handoff-unclocked: $$revision/$$level/$2 in $1 failed, see $(HANDOFF_CHECK_DIR)/$$revision/$$level/$2.unclocked.$1.log"; exit 1; }; \
echo "$$revision/$$level/$2 ($1) $${line#unclocked_registers: }" | tee -a $(HANDOFF_UNCLOCKED);
endef

.PHONY: handoff-unclocked
handoff-unclocked:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@rm -f $(HANDOFF_UNCLOCKED)
	@for pair in $(HANDOFF_PAIRS); do \
	  revision=$${pair%%-*}; level=$${pair#*-}; \
	  case " $(PARTITIONS) " in *" $$level "*) ;; *) continue;; esac; \
	  test -d $(HANDOFF)/$$revision/$$level || { echo "handoff-unclocked: $$revision/$$level not delivered"; exit 1; }; \
	  mkdir -p $(HANDOFF_CHECK_DIR)/$$revision/$$level; \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_unclocked_session,OpenSTA,$(mode),$(STA) -no_splash -exit) \
	    $(call handoff_unclocked_session,router,$(mode),$(PNR) -exit)) wait; \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_unclocked_line,OpenSTA,$(mode)) $(call handoff_unclocked_line,router,$(mode))) \
	done

# The ECO top's timing views are not needed by its sign-off run, so
# make signoff does not write them; the hand-off writes them first,
# from the ECO flow's routed database, one corner a session.
handoff-eco-zingel_cds: eco-views-zingel_cds
