# ==============================================================
# handoff.mk   Hand-off views of every level for integration
# ==============================================================

HANDOFF := $(BUILD)/handoff

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

# Each level gives its GDS, netlist and parasitics from its final
# layout, its constraints by mode, and, for the partitions, the abstract
# and timing views that the top was built against. The top's own LEF and
# Liberty come from the same views stage.
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): gds-$(1) views-$(1)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef $(HANDOFF)/$(1)/
	cp $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).slow.lib $(BUILD)/$(1)/views/$(1).typical.lib $(BUILD)/$(1)/views/$(1).fast.lib $(HANDOFF)/$(1)/
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
	python3 scripts/pin_order.py $(BUILD)/$(1)/final/$(1).def $(HANDOFF)/$(1)/pins
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))
	@ls -l $(HANDOFF)/*
