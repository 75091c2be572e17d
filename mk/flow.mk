# ==============================================================
# flow.mk   Layout stages of every level
# ==============================================================

FLOW_STAGES   := floorplan scan global place cts route finish
PARTITIONS    := pair_slice mesh_port_unit
FLOW_THREADS  ?= 4
PYTHON_EXE    ?= python3

FLOW_COMMON   := flow/common/kit.tcl flow/common/setup.tcl
NETLIST_FILE   = $(or $(NETLIST_$1),$(BUILD)/$1/synth/$1.v)
SDC_FILE       = $(or $(SDC_$1),$(CONSTRAINTS)/$1.func.sdc)
FLOW_SETTINGS  = flow/$1/settings.tcl $(if $(FLOW_GRADE),flow/$1/$(FLOW_GRADE).tcl)
VIEW_DIRS      = $(if $(filter zingel_cds,$1),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views))
VIEW_FILES     = $(foreach part,$(if $(filter zingel_cds,$1),$(PARTITIONS)),\
                   $(addprefix $(BUILD)/$(part)/views/$(part),.lef .slow.lib .typical.lib .fast.lib))

.PHONY: FORCE

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

# A stage reruns when the content of one of its inputs changes, not
# its date. The stamp is rewritten only when the sums differ.
define flow_stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

define flow_run
	@mkdir -p $(BUILD)/$1/logs
	@echo "flow: $1 $2"
	@LEVEL=$1 BUILD_DIR=$(BUILD)/$1 NETLIST=$(call NETLIST_FILE,$1) SDC=$(call SDC_FILE,$1) \
	  THREADS=$(FLOW_THREADS) FLOW_GRADE=$(FLOW_GRADE) PARTITION_VIEWS="$(call VIEW_DIRS,$1)" $3 \
	  $(PNR) -exit flow/common/$(call flow_script,$1,$2).tcl > $(BUILD)/$1/logs/$2$4.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$1/logs/$2$4.log; exit 1; }
endef

# --------------------------------------------------------------
# Stage inputs
# --------------------------------------------------------------

flow_inputs_floorplan = $(FLOW_COMMON) flow/common/floorplan.tcl flow/common/taps.tcl \
    flow/common/grid.tcl $(call FLOW_SETTINGS,$1) flow/$1/floorplan.tcl $(wildcard flow/$1/grid.tcl) \
    $(if $(FLOW_GRADE),$(wildcard flow/$1/$(FLOW_GRADE)_pins.tcl)) \
    $(call NETLIST_FILE,$1) $(call SDC_FILE,$1) $(call VIEW_FILES,$1)
flow_inputs_scan      = $(FLOW_COMMON) flow/common/scan.tcl $(call FLOW_SETTINGS,$1) \
    $(call SDC_FILE,$1) $(BUILD)/$1/floorplan.odb
flow_inputs_global    = $(FLOW_COMMON) flow/common/global.tcl flow/common/stitch.tcl flow/common/guards.tcl \
    $(call FLOW_SETTINGS,$1) $(wildcard flow/$1/global.tcl) $(call SDC_FILE,$1) $(BUILD)/$1/scan.odb
flow_inputs_place     = $(FLOW_COMMON) flow/common/place.tcl flow/common/spares.tcl flow/common/spares_spread.tcl flow/common/guards.tcl \
    $(call FLOW_SETTINGS,$1) $(wildcard flow/$1/place.tcl) $(call SDC_FILE,$1) $(BUILD)/$1/global.odb
flow_inputs_cts       = $(FLOW_COMMON) flow/common/cts.tcl flow/common/corners.tcl flow/common/guards.tcl \
    $(call FLOW_SETTINGS,$1) $(call SDC_FILE,$1) $(BUILD)/$1/place.odb
flow_inputs_route     = $(FLOW_COMMON) flow/common/route.tcl flow/common/corners.tcl flow/common/top_corners.tcl \
    $(call FLOW_SETTINGS,$1) $(call SDC_FILE,$1) $(call VIEW_LIBS,$1) $(BUILD)/$1/cts.odb
flow_inputs_finish    = $(FLOW_COMMON) flow/common/finish.tcl flow/common/corners.tcl flow/common/top_corners.tcl \
    flow/common/top_balance.tcl $(call FLOW_SETTINGS,$1) $(call SDC_FILE,$1) $(call VIEW_LIBS,$1) $(BUILD)/$1/route.odb
flow_inputs_views     = $(FLOW_COMMON) flow/common/views.tcl flow/common/corners.tcl $(call FLOW_SETTINGS,$1) \
    $(call SDC_FILE,$1) $(BUILD)/$1/finish.odb

# The top builds its tree with a script of its own, which balances it
# against the partitions. Behind placement the top reads their slow
# and fast views.
TOP_STAGES    := cts
VIEW_LIBS      = $(filter %.slow.lib %.fast.lib,$(call VIEW_FILES,$1))
TOP_VIEW_LIBS  = $(call VIEW_LIBS,zingel_cds)
TOP_CORNERS   := flow/common/corners.tcl flow/common/top_corners.tcl

top_inputs_cts    = $(FLOW_COMMON) flow/common/top_cts.tcl $(TOP_CORNERS) flow/common/top_balance.tcl \
    flow/common/guards.tcl flow/common/top_guards.tcl $(call FLOW_SETTINGS,zingel_cds) \
    $(call SDC_FILE,zingel_cds) $(TOP_VIEW_LIBS) $(BUILD)/zingel_cds/place.odb

top_stage   = $(and $(filter zingel_cds,$1),$(filter $2,$(TOP_STAGES)))
flow_inputs = $(if $(call top_stage,$1,$2),$(top_inputs_$2),$(call flow_inputs_$2,$1))
flow_script = $(if $(call top_stage,$1,$2),top_$2,$2)

# --------------------------------------------------------------
# Stages of one level
# --------------------------------------------------------------

define flow_stage
$(BUILD)/$1/stamps/$2.sum: FORCE $(call flow_inputs,$1,$2)
	$$(call flow_stamp,$$@,$(call flow_inputs,$1,$2))

$(BUILD)/$1/$2.odb: $(BUILD)/$1/stamps/$2.sum
	$$(call flow_run,$1,$2)
endef

define flow_level
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$1,$(stage))))

$(BUILD)/$1/floorplan.def: $(BUILD)/$1/floorplan.odb
$(BUILD)/$1/global.def: $(BUILD)/$1/global.odb
$(BUILD)/$1/place.def: $(BUILD)/$1/place.odb

.PHONY: floorplan-$1 global-$1 place-$1 cts-$1 route-$1 finish-$1 picture-$1 check-floorplan-$1
floorplan-$1: $(BUILD)/$1/floorplan.odb
global-$1: $(BUILD)/$1/global.odb
place-$1: $(BUILD)/$1/place.odb
cts-$1: $(BUILD)/$1/cts.odb
route-$1: $(BUILD)/$1/route.odb
finish-$1: $(BUILD)/$1/finish.odb

picture-$1: $(BUILD)/$1/reports/place.png
$(BUILD)/$1/reports/place.png: $(BUILD)/$1/place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$$< PICTURE=$$@ PARTITION_VIEWS="$(call VIEW_DIRS,$1)" \
	  openroad -exit -no_init flow/common/picture.tcl > $(BUILD)/$1/logs/picture.log 2>&1

check-floorplan-$1: $(BUILD)/$1/floorplan.def $(BUILD)/$1/place.def
	@status=0; for stage in floorplan place; do \
	  LEVEL=$1 STAGE=$$$$stage DEF=$(BUILD)/$1/$$$$stage.def PARTITION_VIEWS="$(call VIEW_DIRS,$1)" \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/$1/reports/check_$$$$stage.txt 2>&1 || status=1; \
	  grep -E '^(MISS|INFO [a-z]+:|check_floorplan)' $(BUILD)/$1/reports/check_$$$$stage.txt; \
	done; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call flow_level,$(level))))

# --------------------------------------------------------------
# GDS of the partitions
# --------------------------------------------------------------

# The SRAMs have no layout and stay empty cells, which sign-off
# reads as their LEF pins.
KIT_DIR        = $(FLOW_HOME)/platforms/asap7
GDS_LEFS       = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(KIT_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS      = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

define flow_gds
$(BUILD)/$1/stamps/gds.sum: FORCE $(BUILD)/$1/finish.odb flow/common/gds.py
	$$(call flow_stamp,$$@,$(BUILD)/$1/finish.odb flow/common/gds.py)

$(BUILD)/$1/final/$1.gds: $(BUILD)/$1/stamps/gds.sum
	@echo "flow: $1 gds"
	@$$(PYTHON_EXE) flow/common/gds.py --def $(BUILD)/$1/final/$1.def --top $1 --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ > $(BUILD)/$1/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$1/logs/gds.log; exit 1; }

.PHONY: gds-$1 layout-$1 picture-final-$1
gds-$1: $(BUILD)/$1/final/$1.gds
layout-$1: $(BUILD)/$1/final/$1.gds views-$1

picture-final-$1: $(BUILD)/$1/reports/final.png
$(BUILD)/$1/reports/final.png: $(BUILD)/$1/finish.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$1/final/$1.def PICTURE=$$@ \
	  openroad -exit -no_init flow/common/picture.tcl > $(BUILD)/$1/logs/picture_final.log 2>&1
endef

$(foreach part,$(PARTITIONS),$(eval $(call flow_gds,$(part))))

# --------------------------------------------------------------
# GDS of the top
# --------------------------------------------------------------

# Each partition's GDS replaces the outline that its LEF gives the
# top's instance, and brings the partition's own copies of the cells.
TOP_PART_LEFS  = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef)
TOP_PART_GDS   = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final/$(part).gds)

$(BUILD)/zingel_cds/stamps/gds.sum: FORCE $(BUILD)/zingel_cds/finish.odb flow/common/top_gds.py $(TOP_PART_LEFS) $(TOP_PART_GDS)
	$(call flow_stamp,$@,$(BUILD)/zingel_cds/finish.odb flow/common/top_gds.py $(TOP_PART_LEFS) $(TOP_PART_GDS))

$(BUILD)/zingel_cds/final/zingel_cds.gds: $(BUILD)/zingel_cds/stamps/gds.sum
	@echo "flow: zingel_cds gds"
	@$(PYTHON_EXE) flow/common/top_gds.py --def $(BUILD)/zingel_cds/final/zingel_cds.def --top zingel_cds \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS) $(TOP_PART_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS) $(TOP_PART_GDS)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(BUILD)/zingel_cds/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/zingel_cds/logs/gds.log; exit 1; }

.PHONY: gds-zingel_cds
gds-zingel_cds: $(BUILD)/zingel_cds/final/zingel_cds.gds

# --------------------------------------------------------------
# Partition views for the top
# --------------------------------------------------------------

# Each corner's model is written in a session of its own, so that
# no corner's delays leak into another's.
define flow_views
$(BUILD)/$1/stamps/views.sum: FORCE $(call flow_inputs_views,$1)
	$$(call flow_stamp,$$@,$(call flow_inputs_views,$1))

$(addprefix $(BUILD)/$1/views/$1,.lef .slow.lib .typical.lib .fast.lib) &: $(BUILD)/$1/stamps/views.sum
	$$(call flow_run,$1,views,CORNER=slow,.slow)
	$$(call flow_run,$1,views,CORNER=typical,.typical)
	$$(call flow_run,$1,views,CORNER=fast,.fast)

.PHONY: views-$1
views-$1: $(addprefix $(BUILD)/$1/views/$1,.lef .slow.lib .typical.lib .fast.lib)
endef

$(foreach level,$(LEVELS),$(eval $(call flow_views,$(level))))

# --------------------------------------------------------------
# All levels
# --------------------------------------------------------------

.PHONY: floorplan place layout-partitions pictures check-floorplan check-floorplan-selftest
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
layout-partitions: $(addprefix layout-,$(PARTITIONS))
pictures: $(addprefix picture-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# The case holds a slice floorplan with faults that the check must
# find. It passes only when the check fails, and fails for each
# reason that the case lists.
FLOW_SELFTEST_LOG := $(BUILD)/pair_slice/reports/check_floorplan_selftest.txt

check-floorplan-selftest:
	@mkdir -p $(dir $(FLOW_SELFTEST_LOG))
	@if LEVEL=pair_slice STAGE=place DEF=tests/cases/check_floorplan_bad.def \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_SELFTEST_LOG) 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a faulty floorplan"; exit 1; \
	fi
	@for reason in $$(grep -v '^#' tests/cases/check_floorplan_bad.expect); do \
	  grep -q "^MISS $$reason:" $(FLOW_SELFTEST_LOG) \
	    || { echo "check-floorplan-selftest: no $$reason miss found"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: $$(grep -c '^MISS' $(FLOW_SELFTEST_LOG)) misses found, as expected"
