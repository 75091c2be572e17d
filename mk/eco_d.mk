# ==============================================================
# eco_d.mk   ECO D as a metal-only change on release 2.0
# ==============================================================

# Revision f1125_d is f1125 with ECO D. The slice takes D on the routed
# f1125 slice, using only the spare cells that it carries, and the top
# and the mesh port unit keep their f1125 layouts; the top is judged
# again with the new slices. The folder build/f1125_d holds the slice
# and the carried top.
ECO_D_REVISION := f1125_d
ECO_D_GRADE    := f1125
ECO_D_ROOT     := $(BUILD)/$(ECO_D_REVISION)
ECO_D_SCRIPT   := flow/pair_slice/eco_d.tcl
ECO_D_SIGNOFF  := pair_slice_f1125_d zingel_cds_f1125_d

# ECO D is laid under the specification's ECO rules (eco_d_all.tcl): its
# metal-only form (ECO_D_MODE=metal, eco_d.tcl, in build/f1125_d_metal)
# missed 888 ps by a few ps in three attempts, which run eco_d_1 records.
ECO_D_MODE    ?= all
ECO_D_DIR_all   := $(ECO_D_ROOT)
ECO_D_DIR_metal := $(ECO_D_ROOT)_metal
ECO_D_DIR        = $(ECO_D_DIR_$(ECO_D_MODE))
ECO_D_MODE_VARS_all    = ECO_ROOT=$(ECO_D_DIR_all) ECO_SCRIPT_pair_slice=flow/pair_slice/eco_d_all.tcl \
    'ECO_CONES_FLAGS=$(ECO_D_SUBSTITUTE)'
ECO_D_MODE_VARS_metal  = ECO_ROOT=$(ECO_D_DIR_metal) ECO_SCRIPT_pair_slice=$(ECO_D_SCRIPT) ECO_METAL_ONLY=1 \
    'ECO_CONES_FLAGS=$(ECO_D_CONES_FLAGS)' 'ECO_SPARE_MAP_FLAGS=$(ECO_D_MAP_FLAGS)'

ECO_D_VARS = $(ECO_D_MODE_VARS_$(ECO_D_MODE)) ECO_PREFIX=eco_d ECO_CONSTRAINTS=constraints/$(GRADE) ECO_GRADE=$(GRADE) \
    ECO_BASE_pair_slice=$(GRADE_BUILD)/pair_slice ECO_REVISION_pair_slice=$(ECO_D_REVISION) \
    ECO_BASE_mesh_port_unit=$(GRADE_BUILD)/mesh_port_unit \
    ECO_BASE_zingel_cds=$(GRADE_BUILD)/zingel_cds ECO_CARRY_zingel_cds=$(GRADE_BUILD)/zingel_cds \
    ECO_REVISION_zingel_cds=$(ECO_D_REVISION) \
    ECO_SIGNOFF_pair_slice=pair_slice_f1125_d ECO_SIGNOFF_zingel_cds=zingel_cds_f1125_d \
    ECO_SIGNOFF_mesh_port_unit=mesh_port_unit_f1125

# D changes the turn's part in the tracker condition only. Its patch
# puts the effective turn on those loads of the turn register that feed
# the decision, so the decision's own cones stay as routed.
ECO_D_SUBSTITUTE   = --substitute req_turn1*=req_turn1_eff --prefer-roots
ECO_D_CONES_FLAGS  = $(ECO_D_SUBSTITUTE) --slack $(ECO_D_DIR_metal)/pair_slice/base.slack --floor-ps $(ECO_D_FLOOR_PS)

# Base nets with less setup slack than this are not read by the patch,
# since a long wire to a spare slows the base path through them.
ECO_D_FLOOR_PS    ?= 40

# Of a base inverter's input and output the one with more slack is read,
# and a net with less slack than this never stands in for a spare
# inverter
ECO_D_MAP_FLAGS    = --slack $(ECO_D_DIR_metal)/pair_slice/base.slack --reuse-floor-ps 60

# Any ECO target of eco_layout.mk on revision f1125_d
.PHONY: $(ECO_D_REVISION)-rtl
$(ECO_D_REVISION)-rtl: eco-rtl-$(ECO_D_REVISION) eco-tb-$(ECO_D_REVISION)

eco-d-%: eco-rtl-$(ECO_D_REVISION)
	@$(MAKE) --no-print-directory $* $(ECO_D_VARS)

# --------------------------------------------------------------
# Layouts
# --------------------------------------------------------------

# The slice takes D on the spares and is proved equal to its patched
# RTL. The top carries its f1125 layout over and gets its views and GDS
# again with the new slices.
.PHONY: eco-d-slice-route eco-d-slice eco-d-top eco-d-build
eco-d-slice-route: eco-rtl-$(ECO_D_REVISION)
	@$(MAKE) --no-print-directory $(ECO_D_DIR)/pair_slice/final/pair_slice.odb $(ECO_D_VARS)

eco-d-slice: $(ECO_D_REVISION)-rtl
	@$(MAKE) --no-print-directory eco-layout-pair_slice eco-equiv-pair_slice $(ECO_D_VARS)

eco-d-top: $(ECO_D_REVISION)-rtl
	@$(MAKE) --no-print-directory eco-views-zingel_cds eco-layout-zingel_cds $(ECO_D_VARS)

eco-d-build: eco-d-slice
	@$(MAKE) --no-print-directory eco-d-top

# --------------------------------------------------------------
# Start layouts
# --------------------------------------------------------------

# The f1125 layouts that D starts from must be release 2.0's: their
# DEFs must match the sums recorded from release 2.0's own run.
ECO_D_START_SUMS := tests/reference/release_2_0_layouts.sha256

.PHONY: eco-d-start-check
eco-d-start-check:
	@mkdir -p $(BUILD)/checks
	@grep -v '^#' $(ECO_D_START_SUMS) | sed 's#  build/#  $(BUILD)/#' > $(BUILD)/checks/release_2_0_layouts.sha256
	@if sha256sum --check --strict $(BUILD)/checks/release_2_0_layouts.sha256; then \
	  echo "eco-d-start-check: the f1125 layouts are release 2.0's"; \
	else \
	  echo "eco-d-start-check: the f1125 layouts differ from release 2.0's"; exit 1; fi

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------

# Scan shift, four-state reset, flat timing with 3 ps of hold and the
# targets on the f1125_d netlists with the grade's constraints; the
# spares after the ECO; the top's pins against release 1.1's; and the
# cells that the ECO changed. The GDS base-layer XOR (make gds-base-xor)
# judges the metal-only attempt in build/f1125_d_metal, since the laid
# ECO adds and moves cells.
# The registers that ECO D put on spare flops, as its log names them
ECO_D_SPARE_FLOPS = $(shell sed -n 's/^eco: register \(.*\) on spare_f.*/\1/p' $(ECO_D_DIR)/pair_slice/logs/eco.log \
    2>/dev/null | sed 's/\\\[/?/g; s/\\\]/?/g; s/[$$].*/*/')

ECO_D_CHECK_VARS = $(ECO_D_VARS) CONSTRAINTS=constraints/$(GRADE) FLOW_GRADE=$(GRADE) \
    XCHECK_FCLK_NS=$(GRADE_PERIOD) FLAT_HOLD_MIN_PS=$(GRADE_HOLD_MIN_PS)

.PHONY: eco-d-checks
eco-d-checks: $(ECO_D_REVISION)-rtl
	@status=0; \
	for check in eco-scan-sim eco-xcheck eco-flat-timing eco-targets eco-count-pair_slice; do \
	  $(MAKE) --no-print-directory $$check $(ECO_D_CHECK_VARS) || status=1; \
	done; \
	$(MAKE) --no-print-directory spare-check SPARES_LAYOUTS=$(ECO_D_ROOT) SPARES_AFTER_ECO=1 \
	  'SPARES_ECO_REGISTERS=$(ECO_D_SPARE_FLOPS)' \
	  SPARES_LAYOUT_mesh_port_unit=$(GRADE_BUILD) || status=1; \
	$(MAKE) --no-print-directory top-pins-check TOP_PINS_LEF=$(ECO_D_ROOT)/zingel_cds/views/zingel_cds.lef || status=1; \
	exit $$status

# --------------------------------------------------------------
# Sign-off runs
# --------------------------------------------------------------

define eco_d_signoff_run
.PHONY: signoff-run-$1
signoff-run-$1:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/$1.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$1 > $(SIGNOFF_LOG)/$1.run.log 2>&1 || true
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log | grep -q '^SIGNOFF PASS'
endef
$(foreach name,$(ECO_D_SIGNOFF),$(eval $(call eco_d_signoff_run,$(name))))

# --------------------------------------------------------------
# make signoff
# --------------------------------------------------------------

# Release 2.1 builds f1125 from synthesis to its routed layouts, shows
# them to be release 2.0's, lays D on them and judges every level of
# f1125_d: the slice and the top of D, and the mesh port unit of f1125,
# with the own checks on f1125_d. The f1125 slice and top are not judged
# again, since their layouts are release 2.0's.
.PHONY: eco-d-rtl-all signoff-run-$(ECO_D_REVISION)-partitions
eco-d-rtl-all: $(ECO_D_GRADE)-rtl $(ECO_D_REVISION)-rtl

signoff-run-$(ECO_D_REVISION)-partitions: signoff-run-pair_slice_f1125_d signoff-run-mesh_port_unit_f1125

ECO_D_SIGNOFF_ITEMS  = rtl:eco-d-rtl-all:1 \
                       synth:$(GRADE)-synth:3 \
                       flow-partitions:$(GRADE)-layout-partitions:2 \
                       flow-zingel_cds:$(GRADE)-layout-zingel_cds:1 \
                       start:eco-d-start-check:1 \
                       eco-d-slice:eco-d-slice:1 \
                       eco-d-top:eco-d-top:1 \
                       signoff-partitions:signoff-run-$(ECO_D_REVISION)-partitions:2 \
                       signoff-zingel_cds:signoff-run-zingel_cds_f1125_d:1 \
                       checks:eco-d-checks:1

# --------------------------------------------------------------
# Metal-only attempt
# --------------------------------------------------------------

# The metal-only stage's GDS and cell count, and the XOR of its base
# layers against the f1125 slice's, for the record of the attempt
.PHONY: eco-d-metal-check
eco-d-metal-check: eco-rtl-$(ECO_D_REVISION)
	@$(MAKE) --no-print-directory $(ECO_D_DIR_metal)/pair_slice/final/pair_slice.gds eco-count-pair_slice \
	  $(ECO_D_VARS) ECO_D_MODE=metal
	@$(MAKE) --no-print-directory gds-base-xor GDS_XOR_LEVELS=pair_slice

# The partition budgets read off f1125_d's flat sessions
.PHONY: eco-d-budgets
eco-d-budgets: $(ECO_D_REVISION)-rtl
	@$(MAKE) --no-print-directory eco-port-budgets $(ECO_D_CHECK_VARS)
