# ==============================================================
# repair.mk   Repaired revisions, laid out again from synthesis
# ==============================================================

# Revisions f1125_r and base_r carry the repairs of the RESTART snoop
# hold and restart flits, the split-mode response queue and the reset
# synchronizers: f1125_r on f1125_d's RTL at the grade's period, base_r
# on the base RTL at the base period. The repairs change the slice and
# the top, so every level is built again from synthesis, each revision
# under build/REVISION with its own constraints (the top's resets now
# enter a sampling first stage). The sign-off runs are named
# LEVEL_REVISION, and make REVISION-TARGET runs any target of
# mk/flow.mk and mk/checks.mk on the revision's folder.
REPAIR           := f1125_r
REPAIR_REVISIONS := f1125_r base_r
REPAIR_THREADS   ?= $(GRADE_THREADS)

# f1125_r takes the grade's settings and release 1.1's pins, base_r
# the base settings with the same pins and the grade's spread spares
# (flow/LEVEL/base_r.tcl)
REPAIR_GRADE_f1125_r    := $(GRADE)
REPAIR_PERIOD_f1125_r   := $(GRADE_PERIOD)
REPAIR_HOLD_MIN_f1125_r := $(GRADE_HOLD_MIN_PS)
REPAIR_GRADE_base_r     := base_r
REPAIR_PERIOD_base_r    := 0.941
REPAIR_HOLD_MIN_base_r  := 0

repair_build = $(BUILD)/$1
repair_rtl   = $(ECO_REV_ROOT)/$1/rtl

repair_vars = BUILD=$(call repair_build,$1) CONSTRAINTS=constraints/$1 FLOW_GRADE=$(REPAIR_GRADE_$1) \
    'RTL_FILES=$$(sort $$(wildcard $(call repair_rtl,$1)/*.v))' FLOW_THREADS=$(REPAIR_THREADS) \
    SIGNOFF_ROOT=$(BUILD)/signoff SIGNOFF_SUFFIX=_$1 XCHECK_FCLK_NS=$(REPAIR_PERIOD_$1) \
    XCHECK_SOURCE=$(call repair_rtl,$1)/zingel_cds.v \
    'XCHECK_RTL=$$(sort $$(wildcard $(call repair_rtl,$1)/*.v)) models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v' \
    FLAT_HOLD_MIN_PS=$(REPAIR_HOLD_MIN_$1) \
    'PARASITICS_flow=routed flow extraction, $(call repair_build,$1)/LEVEL/final/LEVEL.spef' \
    'PARASITICS_signoff=sign-off extraction, $(BUILD)/signoff/LEVEL_$1/parasitics/CORNER.spef'

# --------------------------------------------------------------
# Layouts and sign-off runs of one revision
# --------------------------------------------------------------

define repair_revision
.PHONY: $1-rtl
$1-rtl: eco-rtl-$1 eco-tb-$1

# Any target of the level flows and checks, on the revision's folder
$1-%: $1-rtl
	@$$(MAKE) --no-print-directory $$* $$(call repair_vars,$1)

# The top reads the partitions' sign-off reports, so they go first.
.PHONY: signoff-run-$1-partitions
signoff-run-$1-partitions: $(addprefix signoff-run-,$(addsuffix _$1,$(PARTITIONS)))
endef
$(foreach revision,$(REPAIR_REVISIONS),$(eval $(call repair_revision,$(revision))))

define repair_signoff_run
.PHONY: signoff-run-$1
signoff-run-$1:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/$1.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$1 > $(SIGNOFF_LOG)/$1.run.log 2>&1 || true
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log | grep -Eq '^SIGNOFF (PASS|OPEN)'
endef
REPAIR_SIGNOFF := $(foreach revision,$(REPAIR_REVISIONS),$(addsuffix _$(revision),$(LEVELS)))
$(foreach name,$(REPAIR_SIGNOFF),$(eval $(call repair_signoff_run,$(name))))

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------

# The repairs leave the mesh port unit's RTL as it is, so f1125_r's
# layout must come out as release 2.0's, by the sums of that release's
# DEFs.
REPAIR_MESH_SUM := $(BUILD)/checks/$(REPAIR)_mesh_port_unit.sha256

.PHONY: $(REPAIR)-mesh-check
$(REPAIR)-mesh-check:
	@mkdir -p $(BUILD)/checks
	@grep ' build/f1125/mesh_port_unit/final/mesh_port_unit.def$$' $(ECO_D_START_SUMS) \
	  | sed 's#  build/f1125/#  $(call repair_build,$(REPAIR))/#' > $(REPAIR_MESH_SUM)
	@test -s $(REPAIR_MESH_SUM) || { echo "$(REPAIR)-mesh-check: no mesh port unit sum in $(ECO_D_START_SUMS)"; exit 1; }
	@if sha256sum --check --strict $(REPAIR_MESH_SUM); then \
	  echo "$(REPAIR)-mesh-check: the mesh port unit's layout is release 2.0's"; \
	else \
	  echo "$(REPAIR)-mesh-check: the mesh port unit's layout differs from release 2.0's"; exit 1; fi

# Scan shift, four-state reset, flat timing and the targets on the
# revision's layouts, with the sign-off extraction once every level's
# run has written it; then its spares, its top's pins against release
# 1.1's and the reset synchronizers' structure, and for f1125_r the
# mesh port unit against release 2.0's.
REPAIR_EXTRA_CHECKS_f1125_r := $(REPAIR)-mesh-check

define repair_checks
.PHONY: $1-checks
$1-checks: $1-rtl
	@status=0; \
	for check in scan-sim xcheck flat-timing targets; do \
	  $$(MAKE) --no-print-directory $$$$check $$(call repair_vars,$1) XCHECK_REQUIRED=1 CHECK_STAGE=final || status=1; \
	done; \
	$$(MAKE) --no-print-directory spare-check SPARES_LAYOUTS=$(call repair_build,$1) || status=1; \
	$$(MAKE) --no-print-directory top-pins-check TOP_PINS_LEF=$(call repair_build,$1)/zingel_cds/views/zingel_cds.lef || status=1; \
	$$(MAKE) --no-print-directory reset-sync-check RESET_CHECK_REVISION=$1 || status=1; \
	for check in $(REPAIR_EXTRA_CHECKS_$1); do \
	  $$(MAKE) --no-print-directory $$$$check || status=1; \
	done; \
	exit $$$$status
endef
$(foreach revision,$(REPAIR_REVISIONS),$(eval $(call repair_checks,$(revision))))

# --------------------------------------------------------------
# make signoff
# --------------------------------------------------------------

# A release of the repaired revisions builds every level of both from
# synthesis and judges each with its own sign-off run and the own
# checks.
repair_signoff_items = rtl-$1:$1-rtl:1 \
                       synth-$1:$1-synth:3 \
                       flow-partitions-$1:$1-layout-partitions:2 \
                       flow-zingel_cds-$1:$1-layout-zingel_cds:1 \
                       signoff-partitions-$1:signoff-run-$1-partitions:2 \
                       signoff-zingel_cds-$1:signoff-run-zingel_cds_$1:1 \
                       checks-$1:$1-checks:1
REPAIR_SIGNOFF_ITEMS := $(foreach revision,$(REPAIR_REVISIONS),$(call repair_signoff_items,$(revision)))
