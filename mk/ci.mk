# ==============================================================
# ci.mk   Continuous integration steps and their tally
# ==============================================================

CI_LOG    := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS   ?= 2

# --------------------------------------------------------------
# Steps
# --------------------------------------------------------------

# The source-only sign-off runs go side by side with CI_JOBS cores
# each, and the flow steps follow one after another. Every step runs even
# when an earlier one failed, so one landing shows every miss. The last
# line is the tally that CI reads.
CI_PARALLEL := \
  bench-zingel_cds:signoff-only-zingel_cds \
  bench-pair_slice:signoff-only-pair_slice \
  bench-mesh_port_unit:signoff-only-mesh_port_unit \
  bench-zingel_cds_f1125:signoff-only-zingel_cds_f1125 \
  bench-pair_slice_f1125:signoff-only-pair_slice_f1125 \
  bench-mesh_port_unit_f1125:signoff-only-mesh_port_unit_f1125 \
  bench-pair_slice_f1125_d:signoff-only-pair_slice_f1125_d \
  bench-zingel_cds_f1125_d:signoff-only-zingel_cds_f1125_d \
  bench-zingel_cds_f1125_r:signoff-only-zingel_cds_f1125_r \
  bench-pair_slice_f1125_r:signoff-only-pair_slice_f1125_r \
  bench-mesh_port_unit_f1125_r:signoff-only-mesh_port_unit_f1125_r \
  bench-pair_slice_base_r:signoff-only-pair_slice_base_r \
  bench-mesh_port_unit_base_r:signoff-only-mesh_port_unit_base_r \
  bench-zingel_cds_base_r:signoff-only-zingel_cds_base_r

CI_SERIAL := \
  flow-pair_slice_f1125_r:f1125_r-global-pair_slice \
  equiv-pair_slice_f1125_r:f1125_r-equiv-pair_slice \
  early-pair_slice_f1125_r:f1125_r-early-pair_slice \
  early-mesh_port_unit_f1125_r:f1125_r-early-mesh_port_unit \
  early-zingel_cds_f1125_r:f1125_r-early-zingel_cds \
  bench-f1125_r:ci-bench-f1125_r \
  reset-sync-check:reset-sync-check \
  reset-sync-check-selftest:reset-sync-check-selftest \
  flow-pair_slice_base_r:base_r-global-pair_slice \
  equiv-pair_slice_base_r:base_r-equiv-pair_slice \
  floorplan-check-pair_slice_base_r:base_r-check-floorplan-pair_slice \
  early-pair_slice_base_r:base_r-early-pair_slice \
  early-mesh_port_unit_base_r:base_r-early-mesh_port_unit \
  early-zingel_cds_base_r:base_r-early-zingel_cds \
  bench-base_r:ci-bench-base_r \
  floorplan-check-selftest:check-floorplan-selftest \
  scripts-selftest:scripts-selftest \
  handoff-selftest:handoff-selftest \
  eco-check:eco-check \
  bench-eco_c:ci-bench-eco_c \
  bench-eco_abc:ci-bench-eco_abc \
  eco-c-mutants:eco-c-mutants \
  eco-c-mutants-selftest:eco-c-mutants-selftest \
  bench-f1125:ci-bench-f1125 \
  bench-f1125_d:ci-bench-f1125_d \
  eco-d-mutants:eco-d-mutants \
  eco-d-mutants-selftest:eco-d-mutants-selftest \
  eco-d-mutants-equivalent:eco-d-mutants-equivalent \
  top-pins-selftest:top-pins-selftest \
  spare-check-selftest:spare-check-selftest

.PHONY: ci
ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@$(MAKE) --no-print-directory $(GRADE)-rtl $(ECO_D_REVISION)-rtl $(REPAIR)-rtl base_r-rtl > $(CI_LOG)/grade-rtl.log 2>&1 \
	  || { cat $(CI_LOG)/grade-rtl.log; exit 1; }
	@for step in $(CI_PARALLEL); do \
	  name=$${step%%:*}; target=$${step#*:}; \
	  ( if $(MAKE) --no-print-directory $$target > $(CI_LOG)/$$name.log 2>&1; \
	    then echo PASS > $(CI_LOG)/$$name.status; \
	    else echo FAIL > $(CI_LOG)/$$name.status; fi ) & \
	done; \
	for step in $(CI_SERIAL); do \
	  name=$${step%%:*}; target=$${step#*:}; \
	  if $(MAKE) --no-print-directory $$target > $(CI_LOG)/$$name.log 2>&1; \
	  then echo PASS > $(CI_LOG)/$$name.status; \
	  else echo FAIL > $(CI_LOG)/$$name.status; fi; \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_PARALLEL) $(CI_SERIAL); do \
	  name=$${step%%:*}; \
	  status=$$(cat $(CI_LOG)/$$name.status 2>/dev/null || echo FAIL); \
	  echo "$$status $$name"; \
	  if [ "$$status" = PASS ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    tail -25 $(CI_LOG)/$$name.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Sign-off on sources only
# --------------------------------------------------------------

define signoff_only
.PHONY: signoff-only-$(1)
signoff-only-$(1):
	signoff run signoff/$(1).toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_only,$(level))))

# The grade's configurations judge the lock and the design files. Their
# benches run in the simulator below, and the sign-off command's own build
# of the bench is judged on f1125_r, whose bench holds theirs.
CI_GRADE_CHECKS ?= lock,design

define signoff_only_grade
.PHONY: signoff-only-$(1)
signoff-only-$(1):
	signoff run signoff/$(1).toml --only $(CI_GRADE_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_$(1)
endef
# Revision f1125_d has configurations of its own for the slice and the
# top only, and takes f1125's mesh port unit.
CI_GRADE_SIGNOFF := $(addsuffix _f1125,$(LEVELS)) pair_slice_f1125_d zingel_cds_f1125_d
# The base revision's locked bench runs above on the base RTL, and
# base_r's runs in the simulator below, so its configurations are judged
# on the lock and the design files.
CI_GRADE_SIGNOFF += $(addsuffix _base_r,$(LEVELS))
$(foreach name,$(CI_GRADE_SIGNOFF),$(eval $(call signoff_only_grade,$(name))))

# The slice of the revision that make handoff delivers is judged on its
# bench, coverage and the drawn mutants of its own RTL, as the base is,
# with more jobs, since its bench builds take most of CI's time. Its mesh
# port unit and top share that RTL and bench, so they take the grade's
# checks.
CI_DELIVERED_JOBS ?= 6

.PHONY: signoff-only-pair_slice_f1125_r
signoff-only-pair_slice_f1125_r:
	signoff run signoff/pair_slice_f1125_r.toml --only $(CI_CHECKS) -j $(CI_DELIVERED_JOBS) --out $(BUILD)/signoff/ci_pair_slice_f1125_r

$(foreach name,mesh_port_unit_f1125_r zingel_cds_f1125_r,$(eval $(call signoff_only_grade,$(name))))

# --------------------------------------------------------------
# Bench of the release 1.1 revisions and the grade
# --------------------------------------------------------------

.PHONY: ci-bench-eco_c ci-bench-eco_abc ci-bench-f1125 ci-bench-f1125_d ci-bench-f1125_r ci-bench-base_r
ci-bench-eco_c ci-bench-eco_abc ci-bench-f1125 ci-bench-f1125_d ci-bench-f1125_r ci-bench-base_r: ci-bench-%:
	@$(MAKE) --no-print-directory bench-eco REVISION=$*
