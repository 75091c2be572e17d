# ==============================================================
# gds_xor.mk   Base layers of the metal-only revision by XOR
# ==============================================================

GDS_XOR_LEVELS   ?= pair_slice mesh_port_unit zingel_cds
GDS_XOR_THREADS  ?= 2
GDS_XOR_KIT       = $(FLOW_HOME)/platforms/asap7
GDS_XOR_TECH     ?= $(GDS_XOR_KIT)/KLayout/asap7.lyt
GDS_XOR_CELLS    ?= $(foreach lib,R L SL SRAM,$(GDS_XOR_KIT)/gds/asap7sc7p5t_28_$(lib)_220121a.gds)
GDS_XOR_CASE     := tests/cases/gds_xor_bad
GDS_XOR           = $(PYTHON_EXE) scripts/gds_base_xor.py --tech $(GDS_XOR_TECH) --threads $(GDS_XOR_THREADS)

# --------------------------------------------------------------
# Layouts of each level
# --------------------------------------------------------------

# The mesh port unit takes no change and carries its f1125 GDS over,
# so its check compares that file with itself and says so.
GDS_XOR_ECO_mesh_port_unit ?= $(BUILD)/f1125/mesh_port_unit/final/mesh_port_unit.gds

define gds_xor_files
GDS_XOR_START_$1 ?= $(BUILD)/f1125/$1/final/$1.gds
GDS_XOR_ECO_$1   ?= $(BUILD)/f1125_d_metal/$1/final/$1.gds
endef
$(foreach level,$(GDS_XOR_LEVELS),$(eval $(call gds_xor_files,$(level))))

# --------------------------------------------------------------
# Check
# --------------------------------------------------------------

define gds_xor_level
report=$(CHECKS_DIR)/gds_xor_$1.txt; \
$(GDS_XOR) $(addprefix --cells ,$(GDS_XOR_CELLS)) --top $1 --label $1 \
  --start $(GDS_XOR_START_$1) --eco $(GDS_XOR_ECO_$1) > $$report 2>&1; \
status=$$?; \
grep -E '^(note|DIFF|MISSING|UNMAPPED|NOCELLS|BLIND|BLACKBOX|gds-base-xor: [a-z]+ |gds-base-xor: (PASS|FAIL|UNREADABLE))' \
  $$report | head -n 40; \
if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "see $$report"; fi;
endef

# Every layer below M1 of each level's ECO GDS must equal the
# starting GDS's, flattened.
.PHONY: gds-base-xor
gds-base-xor:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	$(foreach level,$(GDS_XOR_LEVELS),$(call gds_xor_level,$(level))) \
	echo "gds-base-xor: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Selftest
# --------------------------------------------------------------

GDS_XOR_CASE_RUN = $(GDS_XOR) --cells $(GDS_XOR_CASE)/library.gds --top case_top

# One case of the committed GDS pairs: its exit code and every line
# of its expect file.
define gds_xor_case
$(GDS_XOR_CASE_RUN) --start $(GDS_XOR_CASE)/$2 --eco $(GDS_XOR_CASE)/$3 --label $1 \
  > $(SELFTEST_DIR)/gds_xor_$1.out 2>&1; \
status=$$?; missing=0; \
while IFS= read -r reason; do \
  case "$$reason" in ''|'#'*) continue;; esac; \
  grep -qF -- "$$reason" $(SELFTEST_DIR)/gds_xor_$1.out \
    || { echo "FAIL gds_xor $1: no '$$reason' in $(SELFTEST_DIR)/gds_xor_$1.out"; missing=1; }; \
done < $(GDS_XOR_CASE)/expect_$1; \
if [ $$status -ne $4 ]; then \
  echo "FAIL gds_xor $1: exit $$status, expected $4, see $(SELFTEST_DIR)/gds_xor_$1.out"; failed=$$((failed + 1)); \
elif [ $$missing -ne 0 ]; then \
  failed=$$((failed + 1)); \
else \
  echo "PASS gds_xor $1: exit $4 with every expected line"; passed=$$((passed + 1)); \
fi;
endef

# The cell moved by one site must fail with every line of the case's
# expect file. A shape added on M2 only must pass. A layout whose cells
# lost their base layers and a moved black box must fail, and a file
# that is no GDS must be reported as unreadable.
.PHONY: gds-base-xor-selftest
gds-base-xor-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@passed=0; failed=0; \
	$(GDS_XOR_CASE_RUN) --start $(GDS_XOR_CASE)/start.gds --eco $(GDS_XOR_CASE)/moved.gds --label moved_cell \
	  > $(SELFTEST_DIR)/gds_xor.out 2>&1; \
	status=$$?; grep -E '^(DIFF|gds-base-xor: FAIL)' $(SELFTEST_DIR)/gds_xor.out; $(call selftest_verdict,gds_xor); \
	$(call gds_xor_case,metal,start.gds,metal.gds,0) \
	$(call gds_xor_case,blind,blind.gds,blind.gds,1) \
	$(call gds_xor_case,macro,start.gds,macro.gds,1) \
	$(call gds_xor_case,unreadable,start.gds,expect,2) \
	echo "gds-base-xor-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same on real data where the layouts exist: a copy of the f1125
# slice with one cell moved by one site must fail.
GDS_XOR_MOVED := $(CHECKS_DIR)/gds_xor_moved

.PHONY: gds-base-xor-moved
gds-base-xor-moved:
	@mkdir -p $(GDS_XOR_MOVED)
	@$(PYTHON_EXE) $(GDS_XOR_CASE)/make_case.py move --gds $(GDS_XOR_START_pair_slice) --top pair_slice \
	  --out $(GDS_XOR_MOVED)/pair_slice.gds
	@$(GDS_XOR) $(addprefix --cells ,$(GDS_XOR_CELLS)) --top pair_slice --label pair_slice_moved \
	  --start $(GDS_XOR_START_pair_slice) --eco $(GDS_XOR_MOVED)/pair_slice.gds > $(GDS_XOR_MOVED)/report.txt 2>&1; \
	status=$$?; grep -E '^(DIFF|gds-base-xor: (FAIL|PASS|UNREADABLE))' $(GDS_XOR_MOVED)/report.txt; \
	if [ $$status -eq 1 ]; then echo "gds-base-xor-moved: failed as expected"; \
	else echo "gds-base-xor-moved: exit $$status, expected 1, see $(GDS_XOR_MOVED)/report.txt"; exit 1; fi
