# ==============================================================
# selftests_d.mk   Bad inputs of the ECO D checks
# ==============================================================

# One more run of a case: $1 names it, $2 is pass or fail, $3 is its
# output and $4 the file of lines that the output must hold.
define case_verdict
missing=0; \
while IFS= read -r reason; do \
  case "$$reason" in ''|'#'*) continue;; esac; \
  grep -qF -- "$$reason" $3 || { echo "FAIL $1: no '$$reason' in $3"; missing=1; }; \
done < $4; \
if { [ $2 = pass ] && [ $$status -ne 0 ]; } || { [ $2 = fail ] && [ $$status -eq 0 ]; }; then \
  echo "FAIL $1: exit $$status where it should $2, see $3"; failed=$$((failed + 1)); \
elif [ $$missing -ne 0 ]; then \
  failed=$$((failed + 1)); \
else \
  echo "PASS $1: $(if $(filter pass,$2),passed,failed) as expected"; passed=$$((passed + 1)); \
fi;
endef

# --------------------------------------------------------------
# Spare mapping
# --------------------------------------------------------------

SPARE_MAP_CASE := $(CASES)/spare_map_bad
SPARE_MAP_DIR   = $(SELFTEST_DIR)/spare_map
SPARE_MAP       = $(ECO_PYTHON) scripts/eco_spare_map.py --patch $(SPARE_MAP_CASE)/patch.tcl \
                  $(addprefix --lib ,$(SYNTH_LIBS)) --prefix case --cone $(SPARE_MAP_DIR)/cone.v

# The patch's two cones come mapped by hand, so no synthesis runs. An
# AND in place of an OR must fail the proof, the same cones must run
# short on a base whose only AO21x1 is in use, and with two kits free
# they must pass and replace the patch gates.
.PHONY: spare-map-selftest
spare-map-selftest:
	@rm -rf $(SPARE_MAP_DIR)
	@mkdir -p $(SPARE_MAP_DIR)
	@passed=0; failed=0; \
	$(SPARE_MAP) --base $(SPARE_MAP_CASE)/base.v --mapped $(SPARE_MAP_CASE)/ends_wrong.v \
	  --mapped $(SPARE_MAP_CASE)/registers.v --out $(SPARE_MAP_DIR)/wrong.tcl > $(SELFTEST_DIR)/spare_map.out 2>&1; \
	status=$$?; tail -n 1 $(SELFTEST_DIR)/spare_map.out; $(call selftest_verdict,spare_map); \
	$(SPARE_MAP) --base $(SPARE_MAP_CASE)/taken.v --mapped $(SPARE_MAP_CASE)/ends.v \
	  --mapped $(SPARE_MAP_CASE)/registers.v --out $(SPARE_MAP_DIR)/short.tcl > $(SPARE_MAP_DIR)/short.out 2>&1; \
	status=$$?; tail -n 2 $(SPARE_MAP_DIR)/short.out; \
	$(call case_verdict,spare_map_short,fail,$(SPARE_MAP_DIR)/short.out,$(SPARE_MAP_CASE)/expect_short) \
	$(SPARE_MAP) --base $(SPARE_MAP_CASE)/base.v --mapped $(SPARE_MAP_CASE)/ends.v \
	  --mapped $(SPARE_MAP_CASE)/registers.v --out $(SPARE_MAP_DIR)/patch.spares.tcl \
	  --report $(SPARE_MAP_DIR)/report.txt > $(SPARE_MAP_DIR)/pass.out 2>&1; \
	status=$$?; \
	$(call case_verdict,spare_map_pass,pass,$(SPARE_MAP_DIR)/patch.spares.tcl,$(SPARE_MAP_CASE)/expect_pass) \
	echo "spare-map-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Start layouts
# --------------------------------------------------------------

# eco-d-start-check runs as it stands, with its build folder moved to
# one that holds the case's two DEFs where the f1125 layouts lie, so
# that the sums file's paths are mapped as in a real run.
START_CHECK_CASE := $(CASES)/start_check_bad
START_CHECK_DIR   = $(SELFTEST_DIR)/start_check
START_CHECK       = $(MAKE) --no-print-directory eco-d-start-check BUILD=$(START_CHECK_DIR)

.PHONY: eco-d-start-check-selftest
eco-d-start-check-selftest:
	@rm -rf $(START_CHECK_DIR)
	@for level in pair_slice mesh_port_unit; do \
	  mkdir -p $(START_CHECK_DIR)/f1125/$$level/final; \
	  cp $(START_CHECK_CASE)/$$level.def $(START_CHECK_DIR)/f1125/$$level/final/$$level.def; \
	done
	@passed=0; failed=0; \
	$(START_CHECK) ECO_D_START_SUMS=$(START_CHECK_CASE)/wrong.sha256 > $(SELFTEST_DIR)/start_check.out 2>&1; \
	status=$$?; grep -E 'FAILED|differ' $(SELFTEST_DIR)/start_check.out; $(call selftest_verdict,start_check); \
	$(START_CHECK) ECO_D_START_SUMS=$(START_CHECK_CASE)/start.sha256 > $(START_CHECK_DIR)/equal.out 2>&1; \
	status=$$?; \
	$(call case_verdict,start_check_equal,pass,$(START_CHECK_DIR)/equal.out,$(START_CHECK_CASE)/expect_equal) \
	echo "eco-d-start-check-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Spares after the ECO
# --------------------------------------------------------------

# The case's spare NAND2x1 in the centre drives logic, and the one in
# the north-east has an input on logic. With AFTER_ECO the first is
# listed as used and only the second fails the tie rule; without it
# both fail.
SPARES_ECO_CASE := $(CASES)/spares_after_eco_bad

define spares_eco_run
LEVEL=spare_eco_case DEF=$(SPARES_ECO_CASE)/case.def LEFS="$(SPARES_LEFS)" LIBS="$(SPARES_LIBS)" MIN_FLOPS=1 \
  REACH_UM=20 MIN_GATE_PCT=0.5 AFTER_ECO=$1 timeout $(CHECK_TIMEOUT) $(SPARES_TOOL) scripts/spare_report.tcl > $2 2>&1
endef

.PHONY: spare-check-after-eco-selftest
spare-check-after-eco-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@passed=0; failed=0; \
	$(call spares_eco_run,1,$(SELFTEST_DIR)/spares_after_eco.out); \
	status=$$?; grep -E '^spares: (used|free|tied)|^spare-check' $(SELFTEST_DIR)/spares_after_eco.out; \
	$(call selftest_verdict,spares_after_eco); \
	$(call spares_eco_run,,$(SELFTEST_DIR)/spares_after_eco_before.out); \
	status=$$?; \
	$(call case_verdict,spares_before_eco,fail,$(SELFTEST_DIR)/spares_after_eco_before.out,$(SPARES_ECO_CASE)/expect_before) \
	echo "spare-check-after-eco-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
