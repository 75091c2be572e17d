# ==============================================================
# pins.mk   Top pins of the 1.125 GHz grade against release 1.1
# ==============================================================

TOP_PINS_LEF       ?= $(BUILD)/f1125/zingel_cds/views/zingel_cds.lef
TOP_PINS_REFERENCE := tests/reference/zingel_cds_release_1_1.pins
TOP_PINS_CASE      := tests/cases/top_pins_bad
TOP_PINS           := python3 scripts/top_pins.py compare

# --------------------------------------------------------------
# Check
# --------------------------------------------------------------

# The grade's top must drop into release 1.1's place: same outline,
# and every pin with the same shapes on the same edge in the same order.
.PHONY: top-pins-check
top-pins-check:
	@mkdir -p $(BUILD)/checks
	@$(TOP_PINS) --reference $(TOP_PINS_REFERENCE) --lef $(TOP_PINS_LEF) > $(BUILD)/checks/top_pins.txt 2>&1; \
	status=$$?; cat $(BUILD)/checks/top_pins.txt; exit $$status

# --------------------------------------------------------------
# Selftest
# --------------------------------------------------------------

# The moved pin must fail with every line of the case's expect file,
# and the case's own abstract must pass against the same reference.
.PHONY: top-pins-selftest
top-pins-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@passed=0; failed=0; \
	$(TOP_PINS) --reference $(TOP_PINS_CASE)/reference.pins --lef $(TOP_PINS_CASE)/moved.lef \
	  > $(SELFTEST_DIR)/top_pins.out 2>&1; \
	status=$$?; cat $(SELFTEST_DIR)/top_pins.out; $(call selftest_verdict,top_pins); \
	if $(TOP_PINS) --reference $(TOP_PINS_CASE)/reference.pins --lef $(TOP_PINS_CASE)/equal.lef \
	     > $(SELFTEST_DIR)/top_pins_equal.out 2>&1; then \
	  echo "PASS top_pins: equal pins pass"; passed=$$((passed + 1)); \
	else \
	  cat $(SELFTEST_DIR)/top_pins_equal.out; \
	  echo "FAIL top_pins: equal pins failed, see $(SELFTEST_DIR)/top_pins_equal.out"; failed=$$((failed + 1)); \
	fi; \
	echo "top-pins-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
