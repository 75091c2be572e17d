# ==============================================================
# grade.mk   The 1.125 GHz speed grade, revision f1125
# ==============================================================

# Revision f1125 is the RTL of A + B + C, built from synthesis at an
# fclk period of 888 ps. Its levels have a build folder of their own,
# build/f1125, where the stages, checks and views of mk/flow.mk and
# mk/checks.mk run with the grade's constraints (constraints/f1125)
# and settings (flow/LEVEL/f1125.tcl). Its sign-off runs are named
# LEVEL_f1125. make f1125-TARGET runs any target of those files there.
GRADE          := f1125
GRADE_BUILD    := $(BUILD)/$(GRADE)
GRADE_RTL_DIR  := $(ECO_REV_ROOT)/$(GRADE)/rtl
GRADE_PERIOD   := 0.888
GRADE_THREADS  ?= 4

GRADE_VARS = BUILD=$(GRADE_BUILD) CONSTRAINTS=constraints/$(GRADE) FLOW_GRADE=$(GRADE) \
    'RTL_FILES=$$(sort $$(wildcard $(GRADE_RTL_DIR)/*.v))' FLOW_THREADS=$(GRADE_THREADS) \
    SIGNOFF_ROOT=$(BUILD)/signoff SIGNOFF_SUFFIX=_$(GRADE) XCHECK_FCLK_NS=$(GRADE_PERIOD) \
    XCHECK_SOURCE=$(GRADE_RTL_DIR)/zingel_cds.v \
    'XCHECK_RTL=$$(sort $$(wildcard $(GRADE_RTL_DIR)/*.v)) models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v' \
    FLAT_HOLD_MIN_PS=$(GRADE_HOLD_MIN_PS) \
    'PARASITICS_flow=routed flow extraction, $(GRADE_BUILD)/LEVEL/final/LEVEL.spef' \
    'PARASITICS_signoff=sign-off extraction, $(BUILD)/signoff/LEVEL_$(GRADE)/parasitics/CORNER.spef'

# Flat hold at FF keeps at least 3 ps at this grade.
GRADE_HOLD_MIN_PS := 3

.PHONY: $(GRADE)-rtl
$(GRADE)-rtl: eco-rtl-$(GRADE) eco-tb-$(GRADE)

# Any target of the level flows and checks, on the grade's folder
$(GRADE)-%: $(GRADE)-rtl
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# --------------------------------------------------------------
# Sign-off runs
# --------------------------------------------------------------

GRADE_SIGNOFF := $(addsuffix _$(GRADE),$(LEVELS))

define grade_signoff_run
.PHONY: signoff-run-$1
signoff-run-$1:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/$1.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$1 > $(SIGNOFF_LOG)/$1.run.log 2>&1 || true
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log | grep -q '^SIGNOFF PASS'
endef
$(foreach name,$(GRADE_SIGNOFF),$(eval $(call grade_signoff_run,$(name))))

# The top reads the partitions' sign-off reports, so they go first.
.PHONY: signoff-run-$(GRADE)-partitions
signoff-run-$(GRADE)-partitions: $(addprefix signoff-run-,$(addsuffix _$(GRADE),$(PARTITIONS)))

# --------------------------------------------------------------
# Own checks of the grade
# --------------------------------------------------------------

# Scan shift, four-state reset, flat timing with 3 ps of hold and the
# targets on the grade's layouts, with the sign-off extraction once
# every level's run has written it; then its spares and its top's pins
# against release 1.1's.
.PHONY: $(GRADE)-checks
$(GRADE)-checks: $(GRADE)-rtl
	@status=0; \
	for check in scan-sim xcheck flat-timing targets; do \
	  $(MAKE) --no-print-directory $$check $(GRADE_VARS) XCHECK_REQUIRED=1 CHECK_STAGE=final || status=1; \
	done; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory top-pins-check || status=1; \
	exit $$status

# --------------------------------------------------------------
# make signoff
# --------------------------------------------------------------

# Release 2.0 builds revision f1125 from synthesis and judges its three
# levels. Releases 1.0 and 1.1 are built and judged by make signoff at
# their own commits.
GRADE_SIGNOFF_ITEMS := rtl:$(GRADE)-rtl:1 \
                       synth:$(GRADE)-synth:3 \
                       flow-partitions:$(GRADE)-layout-partitions:2 \
                       flow-zingel_cds:$(GRADE)-layout-zingel_cds:1 \
                       signoff-partitions:signoff-run-$(GRADE)-partitions:2 \
                       signoff-zingel_cds:signoff-run-zingel_cds_$(GRADE):1 \
                       checks:$(GRADE)-checks:1
