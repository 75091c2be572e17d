# ==============================================================
# eco_layout.mk   Functional ECO layouts on the routed bases
# ==============================================================

ECO_LEVELS        := pair_slice zingel_cds
ECO_THREADS       ?= 4
ECO_LIMIT_PCT     ?= 2.0

# Constraints and settings of the bases: the grade's for revisions built
# on f1125 (ECO_GRADE names flow/LEVEL/GRADE.tcl)
ECO_CONSTRAINTS   ?= constraints
ECO_GRADE         ?=
ECO_PYTHON        ?= python3

# Each level's base is its routed build folder. The slice takes the RTL
# of ECO A, and the top that of both ECOs, since its slices carry A.
ECO_BASE_pair_slice     ?= $(BUILD)/pair_slice
ECO_BASE_mesh_port_unit ?= $(BUILD)/mesh_port_unit
ECO_BASE_zingel_cds     ?= $(BUILD)/zingel_cds
ECO_REVISION_pair_slice := eco_a
ECO_REVISION_zingel_cds := eco
ECO_SCRIPT_pair_slice   := flow/pair_slice/eco_a.tcl
ECO_SCRIPT_zingel_cds   := flow/zingel_cds/eco_b.tcl
ECO_CORNERS_pair_slice  := flow/common/corners.tcl
ECO_CORNERS_zingel_cds  := flow/common/corners.tcl flow/common/top_corners.tcl

ECO_ROOT        ?= $(BUILD)/eco
ECO_PREFIX      ?= eco
ECO_DIR          = $(ECO_ROOT)/$1
ECO_BASE         = $(ECO_BASE_$1)
ECO_RTL_LIST     = $(BUILD)/eco/$(ECO_REVISION_$1)/rtl.list
ECO_RTL_DIR      = $(or $(ECO_RTL_$1),$(BUILD)/eco/$(ECO_REVISION_$1)/rtl)
ECO_RTL_SOURCE   = $(if $(ECO_RTL_$1),,$(call ECO_RTL_LIST,$1))
ECO_RTL_FILES    = $(sort $(wildcard $(call ECO_RTL_DIR,$1)/*.v))
ECO_BLACKBOXES_pair_slice :=
ECO_BLACKBOXES_zingel_cds := pair_slice mesh_port_unit

# The top is built against the ECO slice's views and the mesh port
# unit's base views.
ECO_VIEW_DIRS    = $(if $(filter zingel_cds,$1),$(call ECO_DIR,pair_slice)/views $(ECO_BASE_mesh_port_unit)/views)
ECO_VIEW_LIBS    = $(foreach dir,$(call ECO_VIEW_DIRS,$1),$(foreach corner,slow fast,$(dir)/$(notdir $(patsubst %/views,%,$(dir))).$(corner).lib))

.PHONY: FORCE

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

define eco_stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# --------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------

# The same script, libraries and constraints as the base, so that
# register names match and unchanged cones come out alike.
define eco_synth
.PHONY: eco-synth-$1
eco-synth-$1: $(call ECO_DIR,$1)/synth/$1.v

$(call ECO_DIR,$1)/stamps/synth.sum: FORCE $(call ECO_RTL_SOURCE,$1)
	@mkdir -p $$(dir $$@)
	@test -n "$$(call ECO_RTL_FILES,$1)" || { echo "eco: no RTL in $$(call ECO_RTL_DIR,$1)"; exit 1; }
	@sha256sum $$(call ECO_RTL_FILES,$1) $(ECO_CONSTRAINTS)/$1.func.sdc tools/synth.tcl > $$@.new
	@echo "$$(SYNTH_LIBS) $$(DONT_USE) $$(ECO_BLACKBOXES_$1)" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call ECO_DIR,$1)/synth/$1.v: $(call ECO_DIR,$1)/stamps/synth.sum
	@rm -rf $(call ECO_DIR,$1)/synth
	@mkdir -p $(call ECO_DIR,$1)/synth
	@echo "eco: synthesis of $1 from $$(call ECO_RTL_DIR,$1)"
	@SYNTH_TOP=$1 \
	SYNTH_OUT=$(call ECO_DIR,$1)/synth \
	SYNTH_THREADS=$(ECO_THREADS) \
	SYNTH_LIBS="$$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$$(DONT_USE)" \
	SYNTH_BLACKBOXES="$$(ECO_BLACKBOXES_$1)" \
	SYNTH_FILES="$$(call ECO_RTL_FILES,$1)" \
	SYNTH_SDC=$(ECO_CONSTRAINTS)/$1.func.sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	$$(SYNTH_LEVEL) > $(call ECO_DIR,$1)/synth/synth.log 2>&1 \
	  || { tail -20 $(call ECO_DIR,$1)/synth/synth.log; exit 1; }
	@cat $(call ECO_DIR,$1)/synth/reports/summary.txt
endef

# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------

# The cones whose function differs between the base's final netlist
# and the new synthesis, cut where a base net already carries the
# new function. Scan outputs differ by construction and are left out.
define eco_cones
.PHONY: eco-cones-$1
eco-cones-$1: $(call ECO_DIR,$1)/patch.tcl

$(call ECO_DIR,$1)/stamps/cones.sum: FORCE scripts/eco_cones.py $(call ECO_BASE,$1)/final/$1.v $(call ECO_DIR,$1)/synth/$1.v \
    $(call ECO_VIEW_LIBS,$1) $(if $(ECO_METAL_ONLY),$(call ECO_DIR,$1)/base.slack)
	@mkdir -p $$(dir $$@)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@echo "prefix $(ECO_PREFIX) $(ECO_CONES_FLAGS)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call ECO_DIR,$1)/patch.tcl: $(call ECO_DIR,$1)/stamps/cones.sum
	@mkdir -p $(call ECO_DIR,$1)/reports $(call ECO_DIR,$1)/logs
	@echo "eco: cones of $1"
	@$(ECO_PYTHON) scripts/eco_cones.py --base $(call ECO_BASE,$1)/final/$1.v --new $(call ECO_DIR,$1)/synth/$1.v \
	  $$(addprefix --lib ,$$(SYNTH_LIBS) $(call ECO_VIEW_LIBS,$1)) --hold scan_en=0 --skip 'scan_out*' \
	  $(ECO_CONES_FLAGS) --prefix $(ECO_PREFIX) --patch $$@.new --report $(call ECO_DIR,$1)/reports/cones.txt > $(call ECO_DIR,$1)/logs/cones.log 2>&1 \
	  || { cat $(call ECO_DIR,$1)/logs/cones.log; exit 1; }
	@mv $$@.new $$@
	@cat $(call ECO_DIR,$1)/logs/cones.log
endef

# --------------------------------------------------------------
# Spare mapping of a metal-only patch
# --------------------------------------------------------------

# With ECO_METAL_ONLY set, the patch gates are mapped again onto the
# cell kinds that the base holds as spares (ECO_SPARE_CELLS), and the
# mapped cone is proved equal to the patch before it replaces it.
ECO_SPARE_CELLS   ?= INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 AO32x1 OA21x2 XOR2x2 FAx1 AO221x1 AND3x1
ECO_SPARE_LIBS     = $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(SYNTH_LIBS))
ECO_WIRE_RESERVE_PS ?= 120
ECO_PIN_RESERVE_PS  ?= 30
ECO_PATCH_FILE     = $(call ECO_DIR,$1)/$(if $(ECO_METAL_ONLY),patch.spares.tcl,patch.tcl)

define eco_spares
# Setup slack of every base net, so that the patch can leave the base's
# critical nets unloaded
$(call ECO_DIR,$1)/base.slack: flow/common/eco_times.tcl $(call ECO_BASE,$1)/final/$1.odb $(call ECO_BASE,$1)/final/$1.spef
	@mkdir -p $(call ECO_DIR,$1)/logs
	@echo "eco: base slack of $1"
	@LEVEL=$1 BUILD_DIR=$(call ECO_DIR,$1) ECO_BASE=$(call ECO_BASE,$1) ECO_TIMES=$$@.new \
	  SDC=$(ECO_CONSTRAINTS)/$1.func.sdc THREADS=$(ECO_THREADS) FLOW_GRADE=$(ECO_GRADE) \
	  $$(PNR) -exit flow/common/eco_times.tcl > $(call ECO_DIR,$1)/logs/slack.log 2>&1 \
	  || { tail -n 20 $(call ECO_DIR,$1)/logs/slack.log; exit 1; }
	@mv $$@.new $$@

$(call ECO_DIR,$1)/patch.spares.tcl: $(call ECO_DIR,$1)/patch.tcl scripts/eco_spare_map.py tools/spare_map.tcl \
    flow/common/eco_times.tcl $(call ECO_BASE,$1)/final/$1.v $(call ECO_BASE,$1)/final/$1.odb
	@echo "eco: patch of $1 mapped onto the spare cells"
	@$(ECO_PYTHON) scripts/eco_spare_map.py --patch $$< $$(addprefix --lib ,$$(SYNTH_LIBS)) --prefix $(ECO_PREFIX) \
	  --base $(call ECO_BASE,$1)/final/$1.v --cone $(call ECO_DIR,$1)/cone.v $(ECO_SPARE_MAP_FLAGS) --nets $(call ECO_DIR,$1)/cone.nets \
	  > $(call ECO_DIR,$1)/logs/spares.log 2>&1 || { cat $(call ECO_DIR,$1)/logs/spares.log; exit 1; }
	@LEVEL=$1 BUILD_DIR=$(call ECO_DIR,$1) ECO_BASE=$(call ECO_BASE,$1) ECO_PATCH=$$< \
	  ECO_TIMES_NETS=$(call ECO_DIR,$1)/cone.nets ECO_TIMES=$(call ECO_DIR,$1)/cone.times \
	  SDC=$(ECO_CONSTRAINTS)/$1.func.sdc THREADS=$(ECO_THREADS) FLOW_GRADE=$(ECO_GRADE) \
	  $$(PNR) -exit flow/common/eco_times.tcl > $(call ECO_DIR,$1)/logs/times.log 2>&1 \
	  || { tail -n 20 $(call ECO_DIR,$1)/logs/times.log; exit 1; }
	@$(ECO_PYTHON) scripts/eco_spare_map.py --patch $$< $$(addprefix --lib ,$$(SYNTH_LIBS)) --prefix $(ECO_PREFIX) \
	  --base $(call ECO_BASE,$1)/final/$1.v --cone $(call ECO_DIR,$1)/cone.v $(ECO_SPARE_MAP_FLAGS) \
	  --times $(call ECO_DIR,$1)/cone.times --sdc $(call ECO_DIR,$1)/cone.sdc --wire-reserve-ps $(ECO_WIRE_RESERVE_PS) \
	  --pin-reserve-ps $(ECO_PIN_RESERVE_PS) \
	  >> $(call ECO_DIR,$1)/logs/spares.log 2>&1 || { cat $(call ECO_DIR,$1)/logs/spares.log; exit 1; }
	@for group in $$$$(cat $(call ECO_DIR,$1)/cone.v.groups); do \
	  SPARE_LIBS="$$(ECO_SPARE_LIBS)" SPARE_CELLS="$(addsuffix _ASAP7_75t_R,$(ECO_SPARE_CELLS))" \
	  SPARE_CONE=$(call ECO_DIR,$1)/cone.v.$$$$group.v SPARE_SDC=$(call ECO_DIR,$1)/cone.sdc \
	  SPARE_OUT=$(call ECO_DIR,$1)/cone.$$$$group.mapped.v \
	  $$(SYNTH_SPARES) >> $(call ECO_DIR,$1)/logs/spares.log 2>&1 \
	  || { tail -n 20 $(call ECO_DIR,$1)/logs/spares.log; exit 1; }; \
	done
	@$(ECO_PYTHON) scripts/eco_spare_map.py --patch $$< $$(addprefix --lib ,$$(SYNTH_LIBS)) --prefix $(ECO_PREFIX) \
	  --base $(call ECO_BASE,$1)/final/$1.v --cone $(call ECO_DIR,$1)/cone.v $(ECO_SPARE_MAP_FLAGS) \
	  $$$$(for group in $$$$(cat $(call ECO_DIR,$1)/cone.v.groups); do echo --mapped $(call ECO_DIR,$1)/cone.$$$$group.mapped.v; done) \
	  --out $$@.new --report $(call ECO_DIR,$1)/reports/spares_map.txt >> $(call ECO_DIR,$1)/logs/spares.log 2>&1 \
	  || { tail -n 30 $(call ECO_DIR,$1)/logs/spares.log; exit 1; }
	@mv $$@.new $$@
	@cat $(call ECO_DIR,$1)/reports/spares_map.txt
endef

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

ECO_FLOW_FILES = flow/common/kit.tcl flow/common/setup.tcl flow/common/eco.tcl $(if $(ECO_METAL_ONLY),flow/common/eco_metal.tcl scripts/eco_spare_place.py) \
    $(ECO_CORNERS_$1) \
    flow/$1/settings.tcl $(if $(ECO_GRADE),flow/$1/$(ECO_GRADE).tcl) $(ECO_SCRIPT_$1) $(ECO_CONSTRAINTS)/$1.func.sdc

define eco_layout
$(call ECO_DIR,$1)/stamps/layout.sum: FORCE $(call ECO_FLOW_FILES,$1) $(call ECO_PATCH_FILE,$1) \
    $(call ECO_BASE,$1)/final/$1.odb $(call ECO_BASE,$1)/final/$1.spef $(call ECO_VIEW_LIBS,$1)
	$$(call eco_stamp,$$@,$$(filter-out FORCE,$$^))

$(call ECO_DIR,$1)/final/$1.odb: $(call ECO_DIR,$1)/stamps/layout.sum
	@mkdir -p $(call ECO_DIR,$1)/logs
	@echo "eco: layout of $1 on $(call ECO_BASE,$1)"
	@LEVEL=$1 BUILD_DIR=$(call ECO_DIR,$1) ECO_BASE=$(call ECO_BASE,$1) ECO_PATCH=$(call ECO_PATCH_FILE,$1) \
	  SDC=$(ECO_CONSTRAINTS)/$1.func.sdc THREADS=$(ECO_THREADS) FLOW_GRADE=$(ECO_GRADE) PARTITION_VIEWS="$(call ECO_VIEW_DIRS,$1)" \
	  $$(PNR) -exit $(ECO_SCRIPT_$1) > $(call ECO_DIR,$1)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(call ECO_DIR,$1)/logs/eco.log; exit 1; }
	@grep -E '^(eco|summary):' $(call ECO_DIR,$1)/logs/eco.log

$(call ECO_DIR,$1)/final/$1.def $(call ECO_DIR,$1)/final/$1.v: $(call ECO_DIR,$1)/final/$1.odb
endef

# A level that a later ECO leaves unchanged carries its starting layout
# over (ECO_CARRY_LEVEL names that layout's folder), so that its views
# and GDS are made again against the new partitions.
ECO_CARRY_FILES := odb def v spef

define eco_carry
$(call ECO_DIR,$1)/stamps/layout.sum: FORCE $(foreach type,$(ECO_CARRY_FILES),$(ECO_CARRY_$1)/final/$1.$(type))
	$$(call eco_stamp,$$@,$$(filter-out FORCE,$$^))

$(call ECO_DIR,$1)/final/$1.odb: $(call ECO_DIR,$1)/stamps/layout.sum
	@rm -rf $(call ECO_DIR,$1)/final
	@mkdir -p $(call ECO_DIR,$1)/final $(call ECO_DIR,$1)/logs
	@echo "eco: $1 carried over from $(ECO_CARRY_$1)"
	@for type in $(filter-out odb,$(ECO_CARRY_FILES)) odb; do \
	  cp $(ECO_CARRY_$1)/final/$1.$$$$type $(call ECO_DIR,$1)/final/$1.$$$$type || exit 1; \
	done

$(call ECO_DIR,$1)/final/$1.def $(call ECO_DIR,$1)/final/$1.v $(call ECO_DIR,$1)/final/$1.spef: $(call ECO_DIR,$1)/final/$1.odb
endef

# --------------------------------------------------------------
# Timing views of the slice
# --------------------------------------------------------------

# One session a corner, as for the base views.
define eco_views
$(call ECO_DIR,$1)/stamps/views.sum: FORCE flow/common/kit.tcl flow/common/setup.tcl flow/common/views.tcl \
    flow/$1/settings.tcl $(if $(ECO_GRADE),flow/$1/$(ECO_GRADE).tcl) $(ECO_CONSTRAINTS)/$1.func.sdc $(call ECO_DIR,$1)/final/$1.odb $(call ECO_VIEW_LIBS,$1)
	$$(call eco_stamp,$$@,$$(filter-out FORCE,$$^))

$(addprefix $(call ECO_DIR,$1)/views/$1,.lef .slow.lib .typical.lib .fast.lib) &: $(call ECO_DIR,$1)/stamps/views.sum
	@for corner in slow typical fast; do \
	  echo "eco: $1 views, $$$$corner"; \
	  LEVEL=$1 BUILD_DIR=$(call ECO_DIR,$1) SDC=$(ECO_CONSTRAINTS)/$1.func.sdc THREADS=$(ECO_THREADS) FLOW_GRADE=$(ECO_GRADE) CORNER=$$$$corner \
	    PARTITION_VIEWS="$(call ECO_VIEW_DIRS,$1)" \
	    $$(PNR) -exit flow/common/views.tcl > $(call ECO_DIR,$1)/logs/views.$$$$corner.log 2>&1 \
	    || { tail -n 30 $(call ECO_DIR,$1)/logs/views.$$$$corner.log; exit 1; }; \
	done

.PHONY: eco-views-$1
eco-views-$1: $(addprefix $(call ECO_DIR,$1)/views/$1,.lef .slow.lib .typical.lib .fast.lib)
endef

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

# The merge scripts and cell lists of the base flow, on the ECO's DEF.
ECO_KIT_DIR    = $(FLOW_HOME)/platforms/asap7
ECO_GDS_LEFS   = $(ECO_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(ECO_KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(ECO_KIT_DIR)/lef/fakeregfile_64x64.lef
ECO_GDS_CELLS  = $(foreach vt,R L SL,$(ECO_KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_PART_LEFS  = $(call ECO_DIR,pair_slice)/views/pair_slice.lef $(ECO_BASE_mesh_port_unit)/views/mesh_port_unit.lef
ECO_PART_GDS   = $(call ECO_DIR,pair_slice)/final/pair_slice.gds $(ECO_BASE_mesh_port_unit)/final/mesh_port_unit.gds

$(call ECO_DIR,pair_slice)/stamps/gds.sum: FORCE $(call ECO_DIR,pair_slice)/final/pair_slice.odb flow/common/gds.py
	$(call eco_stamp,$@,$(filter-out FORCE,$^))

$(call ECO_DIR,pair_slice)/final/pair_slice.gds: $(call ECO_DIR,pair_slice)/stamps/gds.sum
	@echo "eco: pair_slice gds"
	@$(ECO_PYTHON) flow/common/gds.py --def $(call ECO_DIR,pair_slice)/final/pair_slice.def --top pair_slice \
	  --tech $(ECO_KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_GDS_LEFS)) $(addprefix --gds ,$(ECO_GDS_CELLS)) \
	  --allow-empty 'fake.*' --out $@ > $(call ECO_DIR,pair_slice)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(call ECO_DIR,pair_slice)/logs/gds.log; exit 1; }

$(call ECO_DIR,zingel_cds)/stamps/gds.sum: FORCE $(call ECO_DIR,zingel_cds)/final/zingel_cds.odb flow/common/top_gds.py \
    $(ECO_PART_LEFS) $(ECO_PART_GDS)
	$(call eco_stamp,$@,$(filter-out FORCE,$^))

$(call ECO_DIR,zingel_cds)/final/zingel_cds.gds: $(call ECO_DIR,zingel_cds)/stamps/gds.sum
	@echo "eco: zingel_cds gds"
	@$(ECO_PYTHON) flow/common/top_gds.py --def $(call ECO_DIR,zingel_cds)/final/zingel_cds.def --top zingel_cds \
	  --tech $(ECO_KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_GDS_LEFS) $(ECO_PART_LEFS)) \
	  $(addprefix --gds ,$(ECO_GDS_CELLS) $(ECO_PART_GDS)) --allow-empty 'fake.*' \
	  --out $@ > $(call ECO_DIR,zingel_cds)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(call ECO_DIR,zingel_cds)/logs/gds.log; exit 1; }

# --------------------------------------------------------------
# Cell count against the base
# --------------------------------------------------------------

define eco_count
.PHONY: eco-count-$1
eco-count-$1: $(call ECO_DIR,$1)/final/$1.def
	@status=0; \
	$(ECO_PYTHON) scripts/eco_count.py --base $(call ECO_BASE,$1)/final/$1.def --eco $(call ECO_DIR,$1)/final/$1.def \
	  --limit-pct $(ECO_LIMIT_PCT) --list $(call ECO_DIR,$1)/reports/count.txt > $(call ECO_DIR,$1)/reports/count.rpt 2>&1 \
	  || status=$$$$?; \
	cat $(call ECO_DIR,$1)/reports/count.rpt; \
	exit $$$$status
endef

# --------------------------------------------------------------
# Equivalence with the patched RTL
# --------------------------------------------------------------

# The final netlist, without taps and fill, against the RTL of the
# level's revision, with the hints of the ECO's own synthesis.
ECO_EQ_CLOCKS_pair_slice     := fclk
ECO_EQ_CLOCKS_zingel_cds     := fclk sclk

define eco_equiv
.PHONY: eco-equiv-$1
eco-equiv-$1: $(call ECO_DIR,$1)/final/$1.v $(call ECO_DIR,$1)/synth/$1.v
	@echo "eco: equivalence of $(call ECO_DIR,$1)/final/$1.v against $$(call ECO_RTL_DIR,$1)"
	@EQ_TOP=$1 \
	EQ_DIR=$(call ECO_DIR,$1)/eq \
	EQ_FILES="$$(call ECO_RTL_FILES,$1)" \
	EQ_NETLIST=$(call ECO_DIR,$1)/final/$1.v \
	EQ_LIBS="$$(SYNTH_LIBS)" \
	EQ_HINTS=$(call ECO_DIR,$1)/synth/stages \
	EQ_CLOCKS="$(ECO_EQ_CLOCKS_$1)" \
	EQ_BLACKBOXES="$(ECO_BLACKBOXES_$1)" \
	EQ_REMOVE=scan_out \
	EQ_CONSTANTS="scan_en=0" \
	EQ_BUDGET_S=1800 \
	EQ_THREADS=$(ECO_THREADS) \
	$$(EQUIV_LEVEL)
endef

# --------------------------------------------------------------
# Levels
# --------------------------------------------------------------

define eco_level
$(call eco_synth,$1)
$(call eco_cones,$1)
$(if $(ECO_METAL_ONLY),$(call eco_spares,$1))
$(if $(ECO_CARRY_$1),$(call eco_carry,$1),$(call eco_layout,$1))
$(call eco_count,$1)
$(call eco_equiv,$1)

.PHONY: eco-layout-$1
eco-layout-$1: $(call ECO_DIR,$1)/final/$1.gds $(if $(filter pair_slice,$1),eco-views-$1)
	@$(MAKE) --no-print-directory eco-count-$1
endef

$(eval $(call eco_views,pair_slice))
$(eval $(call eco_views,zingel_cds))
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

# --------------------------------------------------------------
# Bad inputs of the ECO scripts
# --------------------------------------------------------------

# Each case must make its script fail, with every line of the case's
# expect file in the output. The count's case changes more than 2% of
# its base's cells, and the patch case drops a register.
ECO_SELFTEST_DIR := $(BUILD)/eco/selftest

define eco_selftest_verdict
	@if [ -f $(ECO_SELFTEST_DIR)/$1.passed ]; then echo "$1: the script passed its bad input"; exit 1; fi
	@while IFS= read -r reason; do \
	  case "$$reason" in ''|'#'*) continue;; esac; \
	  grep -qF -- "$$reason" $(ECO_SELFTEST_DIR)/$1.out \
	    || { echo "$1: no '$$reason' in $(ECO_SELFTEST_DIR)/$1.out"; exit 1; }; \
	done < tests/cases/$1_bad/expect
	@echo "$1: failed as expected"
endef

.PHONY: eco-selftest eco-count-selftest eco-cones-selftest
eco-selftest: eco-count-selftest eco-cones-selftest

eco-count-selftest:
	@mkdir -p $(ECO_SELFTEST_DIR)
	@rm -f $(ECO_SELFTEST_DIR)/eco_count.passed
	@$(ECO_PYTHON) scripts/eco_count.py --base tests/cases/eco_count_bad/base.def --eco tests/cases/eco_count_bad/eco.def \
	  > $(ECO_SELFTEST_DIR)/eco_count.out 2>&1 && touch $(ECO_SELFTEST_DIR)/eco_count.passed || true
	$(call eco_selftest_verdict,eco_count)

eco-cones-selftest:
	@mkdir -p $(ECO_SELFTEST_DIR)
	@rm -f $(ECO_SELFTEST_DIR)/eco_cones.passed
	@$(ECO_PYTHON) scripts/eco_cones.py --base tests/cases/eco_cones_bad/base.v --new tests/cases/eco_cones_bad/new.v \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --patch $(ECO_SELFTEST_DIR)/eco_cones.tcl --report $(ECO_SELFTEST_DIR)/eco_cones.txt \
	  > $(ECO_SELFTEST_DIR)/eco_cones.out 2>&1 && touch $(ECO_SELFTEST_DIR)/eco_cones.passed || true
	$(call eco_selftest_verdict,eco_cones)

# --------------------------------------------------------------
# Project checks on the ECO revision
# --------------------------------------------------------------

# The checks of mk/checks.mk run on the ECO netlists through their
# own variables, in a folder of their own. The mesh port unit has no
# ECO and keeps its base layout.
ECO_CHECKS_DIR               := $(ECO_ROOT)/checks
ECO_SIGNOFF_pair_slice       := pair_slice_eco_a
ECO_SIGNOFF_zingel_cds       := zingel_cds_eco_b
ECO_SIGNOFF_mesh_port_unit   := mesh_port_unit
ECO_NETLIST_pair_slice        = $(call ECO_DIR,pair_slice)/final/pair_slice.v
ECO_NETLIST_zingel_cds        = $(call ECO_DIR,zingel_cds)/final/zingel_cds.v
ECO_NETLIST_mesh_port_unit    = $(ECO_BASE_mesh_port_unit)/final/mesh_port_unit.v
ECO_FLOW_SPEF                 = $(patsubst %.v,%.spef,$(ECO_NETLIST_$1))
ECO_SIGNOFF_SPEF              = $(BUILD)/signoff/$(ECO_SIGNOFF_$1)/parasitics/$(if $(filter slow,$2),SS,FF).spef

# Sign-off's extraction once every level's run has written it, as for
# the base, else the ECO layouts' own.
ECO_SIGNOFF_SPEFS  = $(foreach level,$(ECO_LEVELS) mesh_port_unit,$(foreach corner,slow fast,$(call ECO_SIGNOFF_SPEF,$(level),$(corner))))
ECO_PARASITICS    ?= $(if $(filter-out $(wildcard $(ECO_SIGNOFF_SPEFS)),$(ECO_SIGNOFF_SPEFS)),flow,signoff)
ECO_FLAT_NETLIST   = $(if $(filter signoff,$(ECO_PARASITICS)),$(BUILD)/signoff/$(ECO_SIGNOFF_$1)/layout/final.v,$(ECO_NETLIST_$1))

.PHONY: eco-scan-sim eco-flat-timing eco-flat-timing-opensta eco-xcheck eco-targets
eco-scan-sim:
	@$(MAKE) --no-print-directory scan-sim CHECKS_DIR=$(ECO_CHECKS_DIR) 'LEVELS=$(ECO_LEVELS)' \
	  'CHECK_NETLIST=$$(ECO_NETLIST_$$1)'

eco-flat-timing:
	@echo "eco-flat-timing: $(ECO_PARASITICS) parasitics"
	@$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_PARASITICS=$(ECO_PARASITICS) \
	  'CHECK_NETLIST=$$(ECO_NETLIST_$$1)' 'FLAT_NETLIST=$$(ECO_FLAT_NETLIST)' \
	  'SPEF_flow=$$(ECO_FLOW_SPEF)' 'SPEF_signoff=$$(ECO_SIGNOFF_SPEF)' \
	  'PARASITICS_flow=ECO layout extraction, $(ECO_ROOT)/LEVEL/final/LEVEL.spef' \
	  'PARASITICS_signoff=sign-off extraction of the ECO runs, build/signoff/NAME/parasitics/CORNER.spef'

# The four-state reset check takes the ECO revision's RTL, which holds
# both ECOs, and its netlists.
eco-xcheck:
	@$(MAKE) --no-print-directory xcheck CHECKS_DIR=$(ECO_CHECKS_DIR) XCHECK_REQUIRED=1 \
	  'CHECK_NETLIST=$$(ECO_NETLIST_$$1)' 'XCHECK_SOURCE=$(call ECO_RTL_DIR,zingel_cds)/zingel_cds.v' \
	  'XCHECK_RTL=$$(sort $$(wildcard $(call ECO_RTL_DIR,zingel_cds)/*.v)) models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v'

eco-targets:
	@echo "eco-targets: $(ECO_PARASITICS) parasitics"
	@$(MAKE) --no-print-directory targets CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_PARASITICS=$(ECO_PARASITICS) \
	  'LEVELS=$(ECO_LEVELS) mesh_port_unit' 'CHECK_DEF=$$(patsubst %.v,%.def,$$(ECO_NETLIST_$$1))' \
	  'CHECK_NETLIST=$$(ECO_NETLIST_$$1)' 'VIEW_DIRS=$$(ECO_VIEW_DIRS)' \
	  'SPEF_flow=$$(ECO_FLOW_SPEF)' 'SPEF_signoff=$$(ECO_SIGNOFF_SPEF)' \
	  'PARASITICS_flow=ECO layout extraction, $(ECO_ROOT)/LEVEL/final/LEVEL.spef' \
	  'PARASITICS_signoff=sign-off extraction of the ECO runs, build/signoff/NAME/parasitics/CORNER.spef'

# The partitions' port budgets read off the ECO revision's flat sessions
.PHONY: eco-port-budgets
eco-port-budgets:
	@$(MAKE) --no-print-directory port-budgets CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_PARASITICS=$(ECO_PARASITICS) \
	  'CHECK_NETLIST=$$(ECO_NETLIST_$$1)' 'FLAT_NETLIST=$$(ECO_FLAT_NETLIST)' \
	  'SPEF_flow=$$(ECO_FLOW_SPEF)' 'SPEF_signoff=$$(ECO_SIGNOFF_SPEF)' \
	  'PARASITICS_flow=ECO layout extraction, $(ECO_ROOT)/LEVEL/final/LEVEL.spef' \
	  'PARASITICS_signoff=sign-off extraction of the ECO runs, build/signoff/NAME/parasitics/CORNER.spef'

eco-flat-timing-opensta:
	@$(MAKE) --no-print-directory eco-flat-timing ECO_CHECKS_DIR=$(ECO_CHECKS_DIR)/opensta \
	  'FLAT_TIMER=$(STA) -no_splash -exit' 'FLAT_SESSIONS=func.slow func.fast'

# --------------------------------------------------------------
# Sign-off of the ECO revision
# --------------------------------------------------------------

# The configurations name the default bases. A base given elsewhere
# reaches the sign-off run as its variables.
ECO_SIGNOFF_VARS_pair_slice_eco_a = $(if $(filter-out $(BUILD)/pair_slice,$(ECO_BASE_pair_slice)),-D base=$(ECO_BASE_pair_slice)/final)
ECO_SIGNOFF_VARS_zingel_cds_eco_b = $(if $(filter-out $(BUILD)/zingel_cds,$(ECO_BASE_zingel_cds)),-D base=$(ECO_BASE_zingel_cds)/final) \
    $(if $(filter-out $(BUILD)/mesh_port_unit,$(ECO_BASE_mesh_port_unit)),-D mesh_views=$(ECO_BASE_mesh_port_unit)/views \
      -D mesh_gds=$(ECO_BASE_mesh_port_unit)/final/mesh_port_unit.gds)

define eco_signoff_run
.PHONY: signoff-run-$1
signoff-run-$1:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/$1.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) $$(strip $$(ECO_SIGNOFF_VARS_$1)) \
	  --out $(BUILD)/signoff/$1 > $(SIGNOFF_LOG)/$1.run.log 2>&1 || true
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log
	@tail -n 1 $(SIGNOFF_LOG)/$1.run.log | grep -q '^SIGNOFF PASS'
endef
$(foreach name,pair_slice_eco_a zingel_cds_eco_b,$(eval $(call eco_signoff_run,$(name))))

# Layout, views, cell count and equivalence of one level, with the
# bench copies that its sign-off configuration reads
ECO_BENCH_pair_slice := eco_a
ECO_BENCH_zingel_cds := eco

.PHONY: $(addprefix eco-build-,$(ECO_LEVELS))
$(foreach level,$(ECO_LEVELS),$(eval eco-build-$(level): eco-tb-$(ECO_BENCH_$(level)) eco-layout-$(level) eco-equiv-$(level)))

# make signoff runs these items after the base's, on the bases it has
# just built: the slice's ECO first, since the top reads its views.
SIGNOFF_ECO_ITEMS := eco-pair_slice:eco-build-pair_slice:1 \
                     eco-zingel_cds:eco-build-zingel_cds:1 \
                     signoff-pair_slice_eco_a:signoff-run-pair_slice_eco_a:1 \
                     signoff-zingel_cds_eco_b:signoff-run-zingel_cds_eco_b:1 \
                     eco-scan-sim:eco-scan-sim:1 eco-xcheck:eco-xcheck:1 \
                     eco-flat-timing:eco-flat-timing:1 eco-targets:eco-targets:1

# mk/checks.mk is read ahead of this file and fixes its item list on
# reading, so the items are appended here unless the list holds them.
ifeq ($(filter $(SIGNOFF_ECO_ITEMS),$(SIGNOFF_ITEMS)),)
SIGNOFF_ITEMS += $(SIGNOFF_ECO_ITEMS)
endif
