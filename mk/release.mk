# ==============================================================
# release.mk   ECO C layouts and the release 1.1 sign-off
# ==============================================================

# Release 1.1 ships two revisions, each with ECO C on the slice of a
# release 1.0 revision. Each has a build folder of its own, with its
# slice and top beneath it, and a folder of patched RTL and bench.
RELEASE_REVISIONS      := eco_c eco_abc
ECO_C_SCRIPT           := flow/pair_slice/eco_c.tcl

ECO_C_SLICE_BASE_eco_c    = $(BUILD)/pair_slice
ECO_C_SLICE_BASE_eco_abc  = $(BUILD)/eco/pair_slice
ECO_C_TOP_BASE_eco_c      = $(BUILD)/zingel_cds
ECO_C_TOP_BASE_eco_abc    = $(BUILD)/eco/zingel_cds
ECO_C_SLICE_RTL_eco_c    := eco_c
ECO_C_SLICE_RTL_eco_abc  := eco_ac
ECO_C_SIGNOFF_eco_c      := pair_slice_eco_c zingel_cds_eco_c
ECO_C_SIGNOFF_eco_abc    := pair_slice_eco_ac zingel_cds_eco_abc

# The make variables that point the ECO rules of eco_layout.mk at one
# revision's folder, starting layouts, RTL and sign-off runs
ECO_C_VARS = ECO_ROOT=$(BUILD)/$1 ECO_PREFIX=eco_c \
    ECO_BASE_pair_slice=$(ECO_C_SLICE_BASE_$1) ECO_REVISION_pair_slice=$(ECO_C_SLICE_RTL_$1) \
    ECO_SCRIPT_pair_slice=$(ECO_C_SCRIPT) \
    ECO_BASE_zingel_cds=$(ECO_C_TOP_BASE_$1) ECO_CARRY_zingel_cds=$(ECO_C_TOP_BASE_$1) ECO_REVISION_zingel_cds=$1 \
    ECO_SIGNOFF_pair_slice=$(word 1,$(ECO_C_SIGNOFF_$1)) ECO_SIGNOFF_zingel_cds=$(word 2,$(ECO_C_SIGNOFF_$1))

# --------------------------------------------------------------
# Layouts
# --------------------------------------------------------------

# The slice takes ECO C on its starting layout and is proved equal to
# its patched RTL. The top carries its layout over and gets its views
# and GDS again with the new slices.
define eco_c_revision
.PHONY: eco-c-slice-$1 eco-c-top-$1 eco-c-build-$1 eco-c-checks-$1
eco-c-slice-$1: eco-tb-$(ECO_C_SLICE_RTL_$1)
	@$(MAKE) --no-print-directory eco-layout-pair_slice eco-equiv-pair_slice $(call ECO_C_VARS,$1)

eco-c-top-$1: eco-rtl-$1 eco-tb-$1
	@$(MAKE) --no-print-directory eco-views-zingel_cds eco-layout-zingel_cds $(call ECO_C_VARS,$1)

eco-c-build-$1: eco-c-slice-$1
	@$(MAKE) --no-print-directory eco-c-top-$1

# Scan shift, four-state reset, flat timing and targets on the
# revision's netlists, with the sign-off extraction once both of its
# sign-off runs have written it
eco-c-checks-$1:
	@status=0; \
	for check in eco-scan-sim eco-xcheck eco-flat-timing eco-targets; do \
	  $(MAKE) --no-print-directory $$$$check $(call ECO_C_VARS,$1) || status=1; \
	done; \
	exit $$$$status
endef
$(foreach revision,$(RELEASE_REVISIONS),$(eval $(call eco_c_revision,$(revision))))

# --------------------------------------------------------------
# Sign-off runs
# --------------------------------------------------------------

RELEASE_SIGNOFF := $(foreach revision,$(RELEASE_REVISIONS),$(ECO_C_SIGNOFF_$(revision)))

define eco_c_signoff_run
.PHONY: signoff-run-$1
signoff-run-$1:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/$1.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$1 > $(SIGNOFF_LOG)/$1.run.log 2>&1 || true
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log | grep -q '^SIGNOFF PASS'
endef
$(foreach name,$(RELEASE_SIGNOFF),$(eval $(call eco_c_signoff_run,$(name))))

# The tops read the partitions' sign-off reports, so the partitions go
# first.
.PHONY: signoff-run-release-partitions signoff-run-release-tops
signoff-run-release-partitions: signoff-run-mesh_port_unit $(addprefix signoff-run-,$(filter pair_slice_%,$(RELEASE_SIGNOFF)))
signoff-run-release-tops: $(addprefix signoff-run-,$(filter zingel_cds_%,$(RELEASE_SIGNOFF)))

.PHONY: eco-c-build eco-c-checks
eco-c-build: $(addprefix eco-c-build-,$(RELEASE_REVISIONS))
eco-c-checks: $(addprefix eco-c-checks-,$(RELEASE_REVISIONS))

# --------------------------------------------------------------
# make signoff
# --------------------------------------------------------------

# make signoff builds revisions f1125_r and base_r from synthesis and
# judges every level of both with the own checks (mk/repair.mk). The
# ECO layout scripts (ECO C above, and ECO D's route from release 2.0's
# layouts to f1125_d as ECO_D_SIGNOFF_ITEMS in mk/eco_d.mk) stay in the
# tree, outside make signoff and CI, since the repaired revisions are
# laid out from synthesis. Releases 1.0, 1.1 and 2.0 are built and
# judged by make signoff at their own commits.
SIGNOFF_ITEMS = $(REPAIR_SIGNOFF_ITEMS)
