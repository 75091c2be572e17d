# ==============================================================
# synth.mk   Synthesis, equivalence and early sign-off targets
# ==============================================================

SYNTH_THREADS ?= 4
RTL_FILES     := $(sort $(wildcard rtl/*.v))

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_GROUPS  := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                 OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib
SLOW_LIBS     := $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_GROUPS))))
SRAM_LIB      := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LIBS    := $(SLOW_LIBS) $(SRAM_LIB)

# DFFHQx4 has no scan twin and would stay off the chains. Scan cells and
# clock gates come from the scan step and the RTL's wrappers alone, and
# the weakest drives, latches and falling-edge flops are not wanted.
DONT_USE      := DFFHQx4* SDF* ICG* DHL* DLL* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

BLACKBOXES_pair_slice     :=
BLACKBOXES_mesh_port_unit :=
BLACKBOXES_zingel_cds     := pair_slice mesh_port_unit

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

define synth_level
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# Synthesis reruns when the content of an input changes, not its date
$(BUILD)/$(1)/stamps/synth.sum: FORCE $(RTL_FILES) $(CONSTRAINTS)/$(1).func.sdc tools/synth.tcl mk/synth.mk
	@mkdir -p $(BUILD)/$(1)/stamps
	@sha256sum $(RTL_FILES) $(CONSTRAINTS)/$(1).func.sdc tools/synth.tcl > $$@.new
	@echo "$(SYNTH_LIBS) $(DONT_USE) $(BLACKBOXES_$(1))" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth.sum
	@rm -rf $(BUILD)/$(1)/synth
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) \
	SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(CONSTRAINTS)/$(1).func.sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_LEVEL) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/reports/summary.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# --------------------------------------------------------------
# Equivalence of the CI flow's last pair slice netlist
# --------------------------------------------------------------

# The last database of the flow gives the netlist, else synthesis does
EQ_DATABASES_pair_slice := $(BUILD)/pair_slice/place.odb $(BUILD)/pair_slice/global.odb
EQ_PLACED_pair_slice    := $(BUILD)/eq/pair_slice_placed.v

.PHONY: equiv-pair_slice
equiv-pair_slice: $(BUILD)/pair_slice/synth/pair_slice.v
	@mkdir -p $(BUILD)/eq
	@netlist=$(BUILD)/pair_slice/synth/pair_slice.v; \
	for database in $(EQ_DATABASES_pair_slice); do \
	  if [ -f $$database ]; then \
	    DB=$$database OUT=$(EQ_PLACED_pair_slice) $(DB_NETLIST) > $(BUILD)/eq/pair_slice_placed.log 2>&1 \
	      || { tail -5 $(BUILD)/eq/pair_slice_placed.log; exit 1; }; \
	    netlist=$(EQ_PLACED_pair_slice); \
	    break; \
	  fi; \
	done; \
	echo "equivalence of $$netlist against the RTL"; \
	EQ_TOP=pair_slice \
	EQ_DIR=$(BUILD)/eq/pair_slice \
	EQ_FILES="$(RTL_FILES)" \
	EQ_NETLIST=$$netlist \
	EQ_LIBS="$(SYNTH_LIBS)" \
	EQ_HINTS=$(BUILD)/pair_slice/synth/stages \
	EQ_CLOCKS=fclk \
	EQ_REMOVE=scan_out \
	EQ_CONSTANTS="scan_en=0" \
	EQ_BUDGET_S=1800 \
	EQ_THREADS=$(SYNTH_THREADS) \
	$(EQUIV_LEVEL)

# --------------------------------------------------------------
# Early sign-off
# --------------------------------------------------------------

# A level is judged on its placed DEF where the flow has written one,
# by the configuration of the revision being built
EARLY_DEF = $(BUILD)/$(1)/place.def

.PHONY: early
early: $(addprefix early-,$(LEVELS))

define early_level
.PHONY: early-$(1)
early-$(1): $(BUILD)/$(1)/synth/$(1).v
	@database=$(call EARLY_DEF,$(1)); \
	[ -f $$$$database ] || database=$(BUILD)/$(1)/synth/$(1).v; \
	echo "early sign-off of $(1) on $$$$database"; \
	signoff run signoff/$(1)$(SIGNOFF_SUFFIX).toml -j $(SYNTH_THREADS) --early $$$$database --out $(BUILD)/signoff/early_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

# --------------------------------------------------------------
# Configuration checks
# --------------------------------------------------------------

.PHONY: signoff-configs
signoff-configs:
	for level in $(LEVELS); do \
	  signoff validate signoff/$$level.toml || exit 1; \
	  signoff run signoff/$$level.toml --only lock,design --out $(BUILD)/signoff/try_$$level || exit 1; \
	done
