# ==============================================================
# repair.mk   Revision f1125_r, laid out again from synthesis
# ==============================================================

# Revision f1125_r is f1125_d's RTL with the repairs of the RESTART
# snoop hold, the split-mode response queue and the reset synchronizers.
# The repairs change the slice and the top, so every level is built
# again from synthesis at the grade's period, with the grade's settings
# and release 1.1's pins, under build/f1125_r. Its constraints are the
# grade's but for the top's resets, which now enter a sampling first
# stage (constraints/f1125_r).
# Its sign-off runs are named LEVEL_f1125_r, and make f1125_r-TARGET
# runs any target of mk/flow.mk and mk/checks.mk there.
REPAIR          := f1125_r
REPAIR_BUILD    := $(BUILD)/$(REPAIR)
REPAIR_RTL_DIR  := $(ECO_REV_ROOT)/$(REPAIR)/rtl
REPAIR_THREADS  ?= $(GRADE_THREADS)

REPAIR_VARS = BUILD=$(REPAIR_BUILD) CONSTRAINTS=constraints/$(REPAIR) FLOW_GRADE=$(GRADE) \
    'RTL_FILES=$$(sort $$(wildcard $(REPAIR_RTL_DIR)/*.v))' FLOW_THREADS=$(REPAIR_THREADS) \
    SIGNOFF_ROOT=$(BUILD)/signoff SIGNOFF_SUFFIX=_$(REPAIR) XCHECK_FCLK_NS=$(GRADE_PERIOD) \
    XCHECK_SOURCE=$(REPAIR_RTL_DIR)/zingel_cds.v \
    'XCHECK_RTL=$$(sort $$(wildcard $(REPAIR_RTL_DIR)/*.v)) models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v' \
    FLAT_HOLD_MIN_PS=$(GRADE_HOLD_MIN_PS) \
    'PARASITICS_flow=routed flow extraction, $(REPAIR_BUILD)/LEVEL/final/LEVEL.spef' \
    'PARASITICS_signoff=sign-off extraction, $(BUILD)/signoff/LEVEL_$(REPAIR)/parasitics/CORNER.spef'

.PHONY: $(REPAIR)-rtl
$(REPAIR)-rtl: eco-rtl-$(REPAIR) eco-tb-$(REPAIR)

# Any target of the level flows and checks, on the revision's folder
$(REPAIR)-%: $(REPAIR)-rtl
	@$(MAKE) --no-print-directory $* $(REPAIR_VARS)

# --------------------------------------------------------------
# Sign-off runs
# --------------------------------------------------------------

REPAIR_SIGNOFF := $(addsuffix _$(REPAIR),$(LEVELS))

define repair_signoff_run
.PHONY: signoff-run-$1
signoff-run-$1:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/$1.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$1 > $(SIGNOFF_LOG)/$1.run.log 2>&1 || true
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log | grep -Eq '^SIGNOFF (PASS|OPEN)'
endef
$(foreach name,$(REPAIR_SIGNOFF),$(eval $(call repair_signoff_run,$(name))))

# The top reads the partitions' sign-off reports, so they go first.
.PHONY: signoff-run-$(REPAIR)-partitions
signoff-run-$(REPAIR)-partitions: $(addprefix signoff-run-,$(addsuffix _$(REPAIR),$(PARTITIONS)))

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------

# The repairs leave the mesh port unit's RTL as it is, so its layout
# must come out as release 2.0's, by the sums of that release's DEFs.
REPAIR_MESH_SUM := $(BUILD)/checks/$(REPAIR)_mesh_port_unit.sha256

.PHONY: $(REPAIR)-mesh-check
$(REPAIR)-mesh-check:
	@mkdir -p $(BUILD)/checks
	@grep ' build/f1125/mesh_port_unit/final/mesh_port_unit.def$$' $(ECO_D_START_SUMS) \
	  | sed 's#  build/f1125/#  $(REPAIR_BUILD)/#' > $(REPAIR_MESH_SUM)
	@test -s $(REPAIR_MESH_SUM) || { echo "$(REPAIR)-mesh-check: no mesh port unit sum in $(ECO_D_START_SUMS)"; exit 1; }
	@if sha256sum --check --strict $(REPAIR_MESH_SUM); then \
	  echo "$(REPAIR)-mesh-check: the mesh port unit's layout is release 2.0's"; \
	else \
	  echo "$(REPAIR)-mesh-check: the mesh port unit's layout differs from release 2.0's"; exit 1; fi

# Scan shift, four-state reset, flat timing with 3 ps of hold and the
# targets on the revision's layouts, with the sign-off extraction once
# every level's run has written it; then its spares, its top's pins
# against release 1.1's, the reset synchronizers' structure and the
# mesh port unit against release 2.0's.
.PHONY: $(REPAIR)-checks
$(REPAIR)-checks: $(REPAIR)-rtl
	@status=0; \
	for check in scan-sim xcheck flat-timing targets; do \
	  $(MAKE) --no-print-directory $$check $(REPAIR_VARS) XCHECK_REQUIRED=1 CHECK_STAGE=final || status=1; \
	done; \
	$(MAKE) --no-print-directory spare-check SPARES_LAYOUTS=$(REPAIR_BUILD) || status=1; \
	$(MAKE) --no-print-directory top-pins-check TOP_PINS_LEF=$(REPAIR_BUILD)/zingel_cds/views/zingel_cds.lef || status=1; \
	$(MAKE) --no-print-directory reset-sync-check RESET_CHECK_REVISION=$(REPAIR) || status=1; \
	$(MAKE) --no-print-directory $(REPAIR)-mesh-check || status=1; \
	exit $$status

# --------------------------------------------------------------
# make signoff
# --------------------------------------------------------------

# The release of f1125_r builds every level from synthesis and judges
# each with its own sign-off run and the own checks.
REPAIR_SIGNOFF_ITEMS := rtl:$(REPAIR)-rtl:1 \
                        synth:$(REPAIR)-synth:3 \
                        flow-partitions:$(REPAIR)-layout-partitions:2 \
                        flow-zingel_cds:$(REPAIR)-layout-zingel_cds:1 \
                        signoff-partitions:signoff-run-$(REPAIR)-partitions:2 \
                        signoff-zingel_cds:signoff-run-zingel_cds_$(REPAIR):1 \
                        checks:$(REPAIR)-checks:1
