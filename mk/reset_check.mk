# ==============================================================
# reset_check.mk   Asynchronous resets and reset synchronizers
# ==============================================================

RESET_CHECK_REVISION ?= f1125_r
RESET_CHECK_TOP      ?= zingel_cds
RESET_CHECK_SYNC     ?= reset_sync
RESET_CHECK_MODELS   ?= models/ICGx1_ASAP7_75t_R.v models/fakeregfile_64x64.v
RESET_CHECK_NETLISTS ?=
RESET_CHECK_PYTHON   ?= python3
YOSYS                ?= yosys

RESET_CHECK_DIR       = $(ECO_REV_ROOT)/$(RESET_CHECK_REVISION)
RESET_CHECK_WORK      = $(RESET_CHECK_DIR)/reset_check

.PHONY: reset-sync-check reset-sync-check-selftest

# --------------------------------------------------------------
# Check of one revision
# --------------------------------------------------------------

# Every register under the top must change only at its clock edge, and
# each reset synchronizer must be a chain of plain flops whose first
# stage samples the reset input. A netlist named in RESET_CHECK_NETLISTS
# is also scanned for kit cells with an asynchronous set or reset.
reset-sync-check: $(RESET_CHECK_DIR)/rtl.list
	@mkdir -p $(RESET_CHECK_WORK)
	@$(RESET_CHECK_PYTHON) scripts/reset_check.py --yosys $(YOSYS) --top $(RESET_CHECK_TOP) \
	  --label $(RESET_CHECK_REVISION) --work $(RESET_CHECK_WORK) \
	  $(addprefix --sync ,$(RESET_CHECK_SYNC)) $(addprefix --lib ,$(RESET_CHECK_MODELS)) \
	  $(addprefix --netlist ,$(RESET_CHECK_NETLISTS)) $$(cat $(RESET_CHECK_DIR)/rtl.list)

# --------------------------------------------------------------
# Self-test
# --------------------------------------------------------------

# Revision f1125_d clears its synchronizers asynchronously, so the check
# must fail there and name both stages
RESET_CHECK_CASE := tests/cases/reset_sync_check_bad
RESET_CHECK_OUT   = $(ECO_REV_ROOT)/f1125_d/reset_check_selftest.out

reset-sync-check-selftest:
	@mkdir -p $(ECO_REV_ROOT)/f1125_d
	@passed=0; failed=0; \
	$(MAKE) --no-print-directory reset-sync-check RESET_CHECK_REVISION=f1125_d RESET_CHECK_NETLISTS= \
	  > $(RESET_CHECK_OUT) 2>&1; \
	status=$$?; grep -E '^(ASYNC|SYNC|reset-check: f1125_d)' $(RESET_CHECK_OUT); \
	$(call case_verdict,reset_sync_check,fail,$(RESET_CHECK_OUT),$(RESET_CHECK_CASE)/expect) \
	echo "reset-sync-check-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
