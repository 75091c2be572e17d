# ==============================================================
# eco.mk   Patched RTL of the ECO revisions and their bench
# ==============================================================

ECO_REV_ROOT    := $(BUILD)/eco
ECO_REV_NAMES   := base eco_a eco_b eco eco_c eco_ac eco_abc f1125 f1125_d f1125_r base_r
ECO_REV_RTL     := $(sort $(wildcard rtl/*.v))
ECO_PATCH_A     ?= eco/eco_a.rtl.patch
ECO_PATCH_B     ?= eco/eco_b.rtl.patch
ECO_PATCH_C     ?= eco/eco_c.rtl.patch
ECO_PATCH_F1125 ?= $(wildcard eco/f1125.rtl.patch)
ECO_PATCH_D     ?= eco/eco_d.rtl.patch
ECO_PATCH_R     ?= $(wildcard eco/repairs.rtl.patch)
ECO_REV_TB      := $(sort $(wildcard tb/*))
ECO_TB_PATCH_A  ?= eco/eco_a.tb.patch
ECO_TB_PATCH_B  ?= eco/eco_b.tb.patch
ECO_TB_PATCH_C  ?= eco/eco_c.tb.patch
ECO_TB_PATCH_D  ?= eco/eco_d.tb.patch
ECO_TB_PATCH_R  ?= $(wildcard eco/repairs.tb.patch)
ECO_TB_PATCH_RB ?= $(wildcard eco/repairs_base.tb.patch)
REVISION        ?= eco

# Patches of each revision, in the order they are applied. Release 1.0
# ships base and eco (A + B); release 1.1 ships eco_c (base + C) and
# eco_abc (A + B + C), whose slices are eco_c and eco_ac (A + C).
ECO_REV_PATCHES_base      :=
ECO_REV_PATCHES_eco_a      = $(ECO_PATCH_A)
ECO_REV_PATCHES_eco_b      = $(ECO_PATCH_B)
ECO_REV_PATCHES_eco        = $(ECO_PATCH_A) $(ECO_PATCH_B)
ECO_REV_PATCHES_eco_c      = $(ECO_PATCH_C)
ECO_REV_PATCHES_eco_ac     = $(ECO_PATCH_A) $(ECO_PATCH_C)
ECO_REV_PATCHES_eco_abc    = $(ECO_PATCH_A) $(ECO_PATCH_B) $(ECO_PATCH_C)

# The 1.125 GHz speed grade is the RTL of A + B + C, and takes its own
# changes for timing, where it has any, after the three ECOs.
ECO_REV_PATCHES_f1125      = $(ECO_PATCH_A) $(ECO_PATCH_B) $(ECO_PATCH_C) $(ECO_PATCH_F1125)

# ECO D is written on ECO C's lines of the decision stage, so it can
# only follow C. Revision f1125_d is f1125 with D.
ECO_REV_PATCHES_f1125_d    = $(ECO_REV_PATCHES_f1125) $(ECO_PATCH_D)

# Revision f1125_r is f1125_d with the repairs of the RESTART snoop hold,
# the split-mode response queue and the reset synchronizers, laid out
# again from synthesis at the grade's period.
ECO_REV_PATCHES_f1125_r    = $(ECO_REV_PATCHES_f1125_d) $(ECO_PATCH_R)

# Revision base_r is the base RTL with the same repairs, laid out again
# from synthesis at the base period. The RTL patch fits both revisions;
# the bench has a patch of its own, since ECO B's runs are not in it.
ECO_REV_PATCHES_base_r     = $(ECO_PATCH_R)

ECO_REV_TB_PATCHES_base   :=
ECO_REV_TB_PATCHES_eco_a   = $(ECO_TB_PATCH_A)
ECO_REV_TB_PATCHES_eco_b   = $(ECO_TB_PATCH_B)
ECO_REV_TB_PATCHES_eco     = $(ECO_TB_PATCH_A) $(ECO_TB_PATCH_B)
ECO_REV_TB_PATCHES_eco_c   = $(ECO_TB_PATCH_C)
ECO_REV_TB_PATCHES_eco_ac  = $(ECO_TB_PATCH_A) $(ECO_TB_PATCH_C)
ECO_REV_TB_PATCHES_eco_abc = $(ECO_TB_PATCH_A) $(ECO_TB_PATCH_B) $(ECO_TB_PATCH_C)
ECO_REV_TB_PATCHES_f1125   = $(ECO_TB_PATCH_A) $(ECO_TB_PATCH_B) $(ECO_TB_PATCH_C)
ECO_REV_TB_PATCHES_f1125_d = $(ECO_REV_TB_PATCHES_f1125) $(ECO_TB_PATCH_D)
ECO_REV_TB_PATCHES_f1125_r = $(ECO_REV_TB_PATCHES_f1125_d) $(ECO_TB_PATCH_R)
ECO_REV_TB_PATCHES_base_r  = $(ECO_TB_PATCH_RB)

# Bench files of a revision that only the project's own runs compile, after
# the bench. ECO D's probe reads the count registers inside the slices, and
# the sign-off bench must not reach inside the design, so its design and
# configuration files never list the probe.
ECO_REV_PROBES_f1125_d     = tb/zingel_cds_eco_d_probe.sv
ECO_REV_PROBES_f1125_r     = $(ECO_REV_PROBES_f1125_d)

# Bench runs that each ECO adds to the design's list, written as the
# bench's run list writes them (@ for a space). The sign-off design
# files of the ECO revisions must list the same runs.
ECO_RUNS_A      := +test=credit_threshold@+seed=13 +test=drain_full_rate@+seed=14
ECO_RUNS_B      := +test=drain_flag@+seed=15 +test=drain_flag_fault@+seed=16
ECO_RUNS_C      := +test=tracker_share@+seed=1 +test=tracker_share@+seed=2 +test=tracker_share@+seed=3 +test=tracker_turn_order@+seed=17 +test=tracker_turn_alone@+seed=18 +test=tracker_turn_switch@+seed=19 +test=tracker_turn_reset@+seed=20 +test=tracker_turn_threshold@+seed=21 +test=tracker_turn_lag@+seed=22
ECO_RUNS_D      := +test=tracker_turn_skid@+seed=23 +test=tracker_turn_hold_restart@+seed=24 +test=tracker_turn_hold_switch@+seed=25 +test=tracker_turn_hold_reset@+seed=26
# The runs of the repairs, which fail on f1125_d
ECO_RUNS_R      ?= +test=restart_snoop@+seed=27 +test=restart_switch_end@+seed=28 +test=rsp_independent@+seed=29 +test=reset_edge@+seed=30 +test=restart_early_read@+seed=31 +test=restart_switch_early_read@+seed=32 +test=restart_fence_idle@+seed=33 +test=restart_writes@+seed=34

ECO_REV_RUNS_base         :=
ECO_REV_RUNS_eco_a         = $(ECO_RUNS_A)
ECO_REV_RUNS_eco_b         = $(ECO_RUNS_B)
ECO_REV_RUNS_eco           = $(ECO_RUNS_A) $(ECO_RUNS_B)
ECO_REV_RUNS_eco_c         = $(ECO_RUNS_C)
ECO_REV_RUNS_eco_ac        = $(ECO_RUNS_A) $(ECO_RUNS_C)
ECO_REV_RUNS_eco_abc       = $(ECO_RUNS_A) $(ECO_RUNS_B) $(ECO_RUNS_C)
ECO_REV_RUNS_f1125         = $(ECO_RUNS_A) $(ECO_RUNS_B) $(ECO_RUNS_C)
ECO_REV_RUNS_f1125_d       = $(ECO_REV_RUNS_f1125) $(ECO_RUNS_D)
ECO_REV_RUNS_f1125_r       = $(ECO_REV_RUNS_f1125_d) $(ECO_RUNS_R)
ECO_REV_RUNS_base_r        = $(ECO_RUNS_R)

# No fuzz and no reversed hunks, so a patch that no longer fits the
# frozen RTL stops the build instead of landing somewhere nearby.
ECO_REV_APPLY   := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet

.PHONY: FORCE eco-rtl eco-tb eco-check bench-eco bench-eco-verilator

# --------------------------------------------------------------
# Patched RTL copies
# --------------------------------------------------------------

# A copy is remade when the content of the RTL or of one of its patches
# changes, not its date. The stamp is rewritten only when the sums differ.
define eco_rev_stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

define eco_rev_copy
.PHONY: eco-rtl-$1
eco-rtl-$1: $(ECO_REV_ROOT)/$1/rtl.list

$(ECO_REV_ROOT)/$1/stamps/rtl.sum: FORCE $(ECO_REV_RTL) $(ECO_REV_PATCHES_$1)
	$$(call eco_rev_stamp,$$@,$(ECO_REV_RTL) $(ECO_REV_PATCHES_$1))

$(ECO_REV_ROOT)/$1/rtl.list: $(ECO_REV_ROOT)/$1/stamps/rtl.sum
	@rm -rf $(ECO_REV_ROOT)/$1/rtl $$@
	@mkdir -p $(ECO_REV_ROOT)/$1/rtl
	@cp $(ECO_REV_RTL) $(ECO_REV_ROOT)/$1/rtl/
	@for file in $(abspath $(ECO_REV_PATCHES_$1)); do \
	  echo "eco: $1 takes $$$$(basename $$$$file)"; \
	  $(ECO_REV_APPLY) -d $(ECO_REV_ROOT)/$1 -i $$$$file \
	    || { echo "eco: $$$$(basename $$$$file) does not apply to the RTL of $1"; exit 1; }; \
	done
	@ls $(ECO_REV_ROOT)/$1/rtl/*.v | sort > $$@
endef
$(foreach revision,$(ECO_REV_NAMES),$(eval $(call eco_rev_copy,$(revision))))

eco-rtl: $(addprefix eco-rtl-,$(ECO_REV_NAMES))

# --------------------------------------------------------------
# Patched bench copies
# --------------------------------------------------------------

define eco_rev_tb_copy
.PHONY: eco-tb-$1
eco-tb-$1: $(ECO_REV_ROOT)/$1/tb.list

$(ECO_REV_ROOT)/$1/stamps/tb.sum: FORCE $(ECO_REV_TB) $(ECO_REV_TB_PATCHES_$1)
	$$(call eco_rev_stamp,$$@,$(ECO_REV_TB) $(ECO_REV_TB_PATCHES_$1))

$(ECO_REV_ROOT)/$1/tb.list: $(ECO_REV_ROOT)/$1/stamps/tb.sum
	@rm -rf $(ECO_REV_ROOT)/$1/tb $$@
	@mkdir -p $(ECO_REV_ROOT)/$1/tb
	@cp $(ECO_REV_TB) $(ECO_REV_ROOT)/$1/tb/
	@for file in $(abspath $(ECO_REV_TB_PATCHES_$1)); do \
	  echo "eco: $1 bench takes $$$$(basename $$$$file)"; \
	  $(ECO_REV_APPLY) -d $(ECO_REV_ROOT)/$1 -i $$$$file \
	    || { echo "eco: $$$$(basename $$$$file) does not apply to the bench of $1"; exit 1; }; \
	done
	@ls $(ECO_REV_ROOT)/$1/tb/* | sort > $$@
endef
$(foreach revision,$(ECO_REV_NAMES),$(eval $(call eco_rev_tb_copy,$(revision))))

eco-tb: $(addprefix eco-tb-,$(ECO_REV_NAMES))

# --------------------------------------------------------------
# Order of the patches
# --------------------------------------------------------------

# Each ECO waits on its own approval, so they may land in any order.
# Every revision of two or more ECOs is applied again in the reverse
# order and must give exactly the same RTL and bench, and each ECO
# alone must change both.
ECO_REV_CHECK   := $(ECO_REV_ROOT)/check
ECO_REV_SINGLE  := eco_a eco_b eco_c
ECO_REV_MULTI   := eco eco_ac eco_abc f1125_d

# ECO D is written on ECO C's lines, so it cannot go ahead of C: the
# reverse order of f1125_d is that of f1125, then D. D must still change
# the RTL and the bench of f1125.
ECO_REV_REVERSED_f1125_d    = $(shell printf '%s\n' $(ECO_REV_PATCHES_f1125) | tac) $(ECO_PATCH_D)
ECO_REV_TB_REVERSED_f1125_d = $(shell printf '%s\n' $(ECO_REV_TB_PATCHES_f1125) | tac) $(ECO_TB_PATCH_D)

define eco_rev_reversed
.PHONY: eco-check-order-$1
eco-check-order-$1: $(ECO_REV_ROOT)/$1/rtl.list $(ECO_REV_ROOT)/$1/tb.list
	@rm -rf $(ECO_REV_CHECK)/$1
	@mkdir -p $(ECO_REV_CHECK)/$1/rtl $(ECO_REV_CHECK)/$1/tb
	@cp $(ECO_REV_RTL) $(ECO_REV_CHECK)/$1/rtl/
	@cp $(ECO_REV_TB) $(ECO_REV_CHECK)/$1/tb/
	@for file in $(abspath $(or $(ECO_REV_REVERSED_$1),$(shell printf '%s\n' $(ECO_REV_PATCHES_$1) | tac)) \
	    $(or $(ECO_REV_TB_REVERSED_$1),$(shell printf '%s\n' $(ECO_REV_TB_PATCHES_$1) | tac))); do \
	  $(ECO_REV_APPLY) -d $(ECO_REV_CHECK)/$1 -i $$$$file \
	    || { echo "eco-check: $$$$(basename $$$$file) does not apply in the reverse order of $1"; exit 1; }; \
	done
	@if ! diff -r $(ECO_REV_ROOT)/$1/rtl $(ECO_REV_CHECK)/$1/rtl > $(ECO_REV_CHECK)/$1/order.diff; then \
	  echo "eco-check: $1 in the reverse order differs in its RTL ($(ECO_REV_CHECK)/$1/order.diff)"; exit 1; fi
	@if ! diff -r $(ECO_REV_ROOT)/$1/tb $(ECO_REV_CHECK)/$1/tb > $(ECO_REV_CHECK)/$1/tb_order.diff; then \
	  echo "eco-check: $1 in the reverse order differs in its bench ($(ECO_REV_CHECK)/$1/tb_order.diff)"; exit 1; fi
endef
$(foreach revision,$(ECO_REV_MULTI),$(eval $(call eco_rev_reversed,$(revision))))

eco-check: $(addprefix $(ECO_REV_ROOT)/,$(addsuffix /rtl.list,$(ECO_REV_NAMES)) $(addsuffix /tb.list,$(ECO_REV_NAMES))) \
    $(addprefix eco-check-order-,$(ECO_REV_MULTI))
	@for revision in $(ECO_REV_SINGLE); do \
	  if diff -rq rtl $(ECO_REV_ROOT)/$$revision/rtl > /dev/null; then \
	    echo "eco-check: $$revision leaves the RTL unchanged"; exit 1; fi; \
	  if diff -rq tb $(ECO_REV_ROOT)/$$revision/tb > /dev/null; then \
	    echo "eco-check: $$revision leaves the bench unchanged"; exit 1; fi; \
	done
	@if diff -rq $(ECO_REV_ROOT)/f1125/rtl $(ECO_REV_ROOT)/f1125_d/rtl > /dev/null; then \
	  echo "eco-check: ECO D leaves the RTL of f1125 unchanged"; exit 1; fi
	@if diff -rq $(ECO_REV_ROOT)/f1125/tb $(ECO_REV_ROOT)/f1125_d/tb > /dev/null; then \
	  echo "eco-check: ECO D leaves the bench of f1125 unchanged"; exit 1; fi
	@echo "eco-check: A, B and C apply alone and D after C, and $(ECO_REV_MULTI) give the same RTL and bench in the reverse order"

# --------------------------------------------------------------
# Bench on a patched copy
# --------------------------------------------------------------

ifneq ($(filter bench-eco bench-eco-verilator,$(MAKECMDGOALS)),)
ifeq ($(filter $(REVISION),$(ECO_REV_NAMES)),)
$(error bench-eco: REVISION=$(REVISION) is none of $(ECO_REV_NAMES))
endif
endif

ECO_REV_DIR     := $(ECO_REV_ROOT)/$(REVISION)
ECO_REV_BENCH   := $(ECO_REV_DIR)/bench
ECO_REV_MODELS   = $(abspath $(filter models/%,$(BENCH_SOURCES)))

# The bench's own make file runs in the revision's folder, where rtl/ and
# tb/ are the patched copies, so its include path tb names the patched
# bench. The sources are passed unexpanded, so that the inner make reads
# them in that folder, and designs/ is linked there for its run list.
bench-eco bench-eco-verilator: bench-eco%: $(ECO_REV_DIR)/rtl.list $(ECO_REV_DIR)/tb.list
	@echo "bench-eco: $(REVISION) from $(ECO_REV_DIR)/rtl and $(ECO_REV_DIR)/tb"
	@ln -sfn $(abspath designs) $(ECO_REV_DIR)/designs
	@$(MAKE) --no-print-directory -C $(ECO_REV_DIR) -f $(abspath tools/tools.mk) -f $(abspath mk/bench.mk) \
	  bench$* SHELL=$(SHELL) BENCH_DIR=$(abspath $(ECO_REV_BENCH)) \
	  BENCH_SOURCES='$$(sort $$(wildcard rtl/*.v)) $(ECO_REV_MODELS) tb/cds_tb_pkg.sv tb/zingel_cds_tb.sv $(ECO_REV_PROBES_$(REVISION))' \
	  BENCH_RUNS='$(BENCH_RUNS) $(ECO_REV_RUNS_$(REVISION))'

# --------------------------------------------------------------
# Mutants of the ECOs' logic
# --------------------------------------------------------------

# The sign-off command's draw of mutants seldom lands in patches this
# small, so an ECO's own runs are graded against hand-made mutants of its
# logic. A mutant is caught when one of the runs fails on it, and the
# target fails if any mutant survives.
ECO_C_MUTANTS        ?= $(sort $(wildcard tests/mutants/eco_c/*.patch))
ECO_C_MUTANT_REV     ?= eco_c
ECO_C_MUTANT_RUNS    ?= $(ECO_RUNS_C)
ECO_C_MUTANT_THREADS ?= 2
ECO_C_MUTANT_LOG     ?= $(ECO_REV_ROOT)/mutants_selftest.log

# ECO D changes the expectation of ECO C's threshold run, so that run
# grades D's mutants too
ECO_D_MUTANTS        ?= $(sort $(wildcard tests/mutants/eco_d/*.patch))
ECO_D_MUTANT_REV     ?= f1125_d
ECO_D_MUTANT_RUNS    ?= $(ECO_RUNS_D) +test=tracker_turn_threshold@+seed=21
ECO_D_MUTANT_THREADS ?= 2
ECO_D_MUTANT_LOG     ?= $(ECO_REV_ROOT)/mutants_selftest_d.log

# Targets of one ECO, $1 its letter and $2 the same in lower case
define eco_mutants
ECO_$1_MUTANT_DIR := $$(ECO_REV_ROOT)/mutants/$$(ECO_$1_MUTANT_REV)

.PHONY: eco-$2-mutants eco-$2-mutants-selftest
eco-$2-mutants: $$(ECO_REV_ROOT)/$$(ECO_$1_MUTANT_REV)/rtl.list $$(ECO_REV_ROOT)/$$(ECO_$1_MUTANT_REV)/tb.list
	@test -n "$$(ECO_$1_MUTANTS)" || { echo "eco-$2-mutants: no mutants"; exit 1; }
	@rm -rf $$(ECO_$1_MUTANT_DIR)
	@caught=0; survived=0; \
	for file in $$(ECO_$1_MUTANTS); do \
	  name=$$$$(basename $$$$file .patch); dir=$$(ECO_$1_MUTANT_DIR)/$$$$name; \
	  mkdir -p $$$$dir/rtl; cp $$(ECO_REV_ROOT)/$$(ECO_$1_MUTANT_REV)/rtl/*.v $$$$dir/rtl/; \
	  $$(ECO_REV_APPLY) -d $$$$dir -i $$(abspath $$$$file) || { echo "eco-$2-mutants: $$$$name does not apply"; exit 1; }; \
	  { echo "+incdir+$$(ECO_REV_ROOT)/$$(ECO_$1_MUTANT_REV)/tb"; ls $$$$dir/rtl/*.v; \
	    echo "$$(filter models/%,$$(BENCH_SOURCES))" | tr ' ' '\n'; \
	    echo $$(ECO_REV_ROOT)/$$(ECO_$1_MUTANT_REV)/tb/cds_tb_pkg.sv; \
	    echo $$(ECO_REV_ROOT)/$$(ECO_$1_MUTANT_REV)/tb/zingel_cds_tb.sv; \
	    $$(foreach probe,$$(ECO_REV_PROBES_$$(ECO_$1_MUTANT_REV)),echo $$(ECO_REV_ROOT)/$$(ECO_$1_MUTANT_REV)/$$(probe);) } > $$$$dir/sources.f; \
	  killer=""; \
	  for run in $$(ECO_$1_MUTANT_RUNS); do \
	    log=$$$$dir/$$$$(echo "$$$$run" | tr -d '+' | tr '@' ',').log; \
	    $$(SIM) -f $$$$dir/sources.f --top-module $$(BENCH_TOP) --threads $$(ECO_$1_MUTANT_THREADS) \
	      $$$$(echo "$$$$run" | tr '@' ' ') +period_ns=$$(BENCH_PERIOD) > $$$$log 2>&1; \
	    if ! grep -q '^BENCH PASS' $$$$log || grep -q 'BENCH FAIL' $$$$log; then \
	      killer=$$$$(echo "$$$$run" | tr -d '+' | tr '@' ' '); break; fi; \
	  done; \
	  if [ -n "$$$$killer" ]; then caught=$$$$((caught + 1)); echo "CAUGHT    $$$$name by $$$$killer"; \
	  else survived=$$$$((survived + 1)); echo "SURVIVED  $$$$name"; fi; \
	done; \
	echo "eco-$2-mutants: $$(ECO_$1_MUTANT_REV), $$$$caught caught, $$$$survived survived"; \
	test $$$$survived -eq 0

# A mutant that changes only a comment must survive, so the target fails
eco-$2-mutants-selftest:
	@if $$(MAKE) --no-print-directory eco-$2-mutants ECO_$1_MUTANTS=tests/cases/eco_$2_mutants_bad/inert.patch \
	    ECO_REV_ROOT=$$(ECO_REV_ROOT) > $$(ECO_$1_MUTANT_LOG) 2>&1; then \
	  echo "eco-$2-mutants-selftest: an inert mutant was reported caught"; exit 1; fi
	@grep -q '^SURVIVED  inert' $$(ECO_$1_MUTANT_LOG) \
	  || { echo "eco-$2-mutants-selftest: no survivor line, see $$(ECO_$1_MUTANT_LOG)"; exit 1; }
	@echo "eco-$2-mutants-selftest: the inert mutant survived and the target failed, as expected"
endef
$(eval $(call eco_mutants,C,c))
$(eval $(call eco_mutants,D,d))

# Mutants of D that no run can catch, each with its reason at its head.
# Every D run must pass with each of them. A run that fails shows that the
# mutant is not equivalent after all, and it then belongs with the graded
# ones.
ECO_D_EQUIVALENT     ?= $(sort $(wildcard tests/mutants/eco_d_equivalent/*.patch))
ECO_D_EQUIVALENT_LOG ?= $(ECO_REV_ROOT)/mutants_equivalent_d.log

.PHONY: eco-d-mutants-equivalent
eco-d-mutants-equivalent:
	@test -n "$(ECO_D_EQUIVALENT)" || { echo "eco-d-mutants-equivalent: no mutants"; exit 1; }
	@$(MAKE) --no-print-directory eco-d-mutants ECO_D_MUTANTS='$(ECO_D_EQUIVALENT)' ECO_REV_ROOT=$(ECO_REV_ROOT) \
	    ECO_D_MUTANT_DIR=$(ECO_REV_ROOT)/mutants/$(ECO_D_MUTANT_REV)_equivalent > $(ECO_D_EQUIVALENT_LOG) 2>&1 || true
	@passed=0; \
	for file in $(ECO_D_EQUIVALENT); do \
	  name=$$(basename $$file .patch); \
	  if grep -q "^SURVIVED  $$name$$" $(ECO_D_EQUIVALENT_LOG); then \
	    passed=$$((passed + 1)); echo "PASS  $$name: every run passed"; \
	  else \
	    echo "FAIL  $$name: $$(grep "$$name" $(ECO_D_EQUIVALENT_LOG) | tail -1)"; \
	  fi; \
	done; \
	echo "eco-d-mutants-equivalent: $$passed of $(words $(ECO_D_EQUIVALENT)) pass every run, see $(ECO_D_EQUIVALENT_LOG)"; \
	test $$passed -eq $(words $(ECO_D_EQUIVALENT))
