# ==============================================================
# spares.mk   Spare cells of the 1.125 GHz grade's layouts
# ==============================================================

SPARES_DIR       := $(CHECKS_DIR)/spares
SPARES_LAYOUTS    = $(GRADE_BUILD)
SPARES_TOOL      := openroad -exit -no_init -threads $(CHECK_THREADS)
SPARES_KIT        = $(FLOW_HOME)/platforms/asap7
SPARES_LEFS       = $(SPARES_KIT)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(SPARES_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(SPARES_KIT)/lef/fakeregfile_64x64.lef
SPARES_LIBS       = $(foreach vt,RVT LVT SLVT,$(wildcard $(SPARES_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*))
SPARES_REACH_UM  ?= 20
SPARES_GATE_PCT  ?= 0.5
SPARES_CASE      := $(CASES)/spares_bad

SPARES_MIN_FLOPS_pair_slice     := 8
SPARES_MIN_FLOPS_mesh_port_unit := 16
SPARES_MIN_FLOPS_zingel_cds     := 8
SPARES_VIEWS_zingel_cds          = $(foreach part,$(PARTITIONS),$(call SPARES_LAYOUT,$(part))/$(part)/views/$(part).lef)

# A level's layout folder: SPARES_LAYOUT_LEVEL where a revision takes a
# level from elsewhere, as f1125_d does its mesh port unit
SPARES_LAYOUT      = $(or $(SPARES_LAYOUT_$1),$(SPARES_LAYOUTS))

# After a metal-only ECO the spares that it took are listed as used and
# only those left are held to the tie rule; the counts of 18.6 are
# judged on all spares, used or not, since every kit is still in place.
SPARES_AFTER_ECO  ?=

# Spare flops that an ECO took carry its registers' names, so they are
# found by those names (patterns)
SPARES_ECO_REGISTERS ?=

# --------------------------------------------------------------
# Check
# --------------------------------------------------------------

# The full log of a level goes to LEVEL.log and its report lines to
# LEVEL.txt, which scripts/spare_table.py reads.
define spare_level
	LEVEL=$1 DEF=$(call SPARES_LAYOUT,$1)/$1/final/$1.def LEFS="$(SPARES_LEFS) $(SPARES_VIEWS_$1)" LIBS="$(SPARES_LIBS)" \
	  AFTER_ECO=$(SPARES_AFTER_ECO) ECO_REGISTERS="$(SPARES_ECO_REGISTERS)" \
	  MIN_FLOPS=$(SPARES_MIN_FLOPS_$1) REACH_UM=$(SPARES_REACH_UM) MIN_GATE_PCT=$(SPARES_GATE_PCT) \
	  timeout $(CHECK_TIMEOUT) $(SPARES_TOOL) scripts/spare_report.tcl > $(SPARES_DIR)/$1.log 2>&1; \
	status=$$?; grep '^spare' $(SPARES_DIR)/$1.log > $(SPARES_DIR)/$1.txt; cat $(SPARES_DIR)/$1.txt; \
	if [ $$status -ne 0 ]; then echo "spare-check: $1 failed, see $(SPARES_DIR)/$1.log"; failed=$$((failed + 1)); \
	else passed=$$((passed + 1)); fi;
endef

.PHONY: spare-check
spare-check:
	@rm -rf $(SPARES_DIR)
	@mkdir -p $(SPARES_DIR)
	@passed=0; failed=0; \
	$(foreach level,$(LEVELS),$(call spare_level,$(level))) \
	echo "spare-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Selftest
# --------------------------------------------------------------

.PHONY: spare-check-selftest
spare-check-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@passed=0; failed=0; \
	LEVEL=spare_case DEF=$(SPARES_CASE)/case.def LEFS="$(SPARES_LEFS)" LIBS="$(SPARES_LIBS)" MIN_FLOPS=8 \
	  REACH_UM=20 MIN_GATE_PCT=0.5 timeout $(CHECK_TIMEOUT) $(SPARES_TOOL) scripts/spare_report.tcl \
	  > $(SELFTEST_DIR)/spares.out 2>&1; \
	status=$$?; grep '^spare' $(SELFTEST_DIR)/spares.out; $(call selftest_verdict,spares); \
	echo "spare-check-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
