# ==============================================================
# eco.mk   Patched RTL of the ECO revisions and their bench
# ==============================================================

ECO_REV_ROOT    := $(BUILD)/eco
ECO_REV_NAMES   := base eco_a eco_b eco
ECO_REV_RTL     := $(sort $(wildcard rtl/*.v))
ECO_PATCH_A     ?= eco/eco_a.rtl.patch
ECO_PATCH_B     ?= eco/eco_b.rtl.patch
REVISION        ?= eco

# Patches of each revision, in the order they are applied
ECO_REV_PATCHES_base   :=
ECO_REV_PATCHES_eco_a   = $(ECO_PATCH_A)
ECO_REV_PATCHES_eco_b   = $(ECO_PATCH_B)
ECO_REV_PATCHES_eco     = $(ECO_PATCH_A) $(ECO_PATCH_B)

# No fuzz and no reversed hunks, so a patch that no longer fits the
# frozen RTL stops the build instead of landing somewhere nearby.
ECO_REV_APPLY   := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet

.PHONY: FORCE eco-rtl eco-check bench-eco bench-eco-verilator

# --------------------------------------------------------------
# Patched RTL copies
# --------------------------------------------------------------

# A copy is remade when the content of the RTL or of one of its patches
# changes, not its date. The stamp is rewritten only when the sums differ.
define eco_rev_stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

define eco_rev_copy
.PHONY: eco-rtl-$1
eco-rtl-$1: $(ECO_REV_ROOT)/$1/rtl.list

$(ECO_REV_ROOT)/$1/stamps/rtl.sum: FORCE $(ECO_REV_RTL) $(ECO_REV_PATCHES_$1)
	$$(call eco_rev_stamp,$$@,$(ECO_REV_RTL) $(ECO_REV_PATCHES_$1))

$(ECO_REV_ROOT)/$1/rtl.list: $(ECO_REV_ROOT)/$1/stamps/rtl.sum
	@rm -rf $(ECO_REV_ROOT)/$1/rtl $$@
	@mkdir -p $(ECO_REV_ROOT)/$1/rtl
	@cp $(ECO_REV_RTL) $(ECO_REV_ROOT)/$1/rtl/
	@for file in $(abspath $(ECO_REV_PATCHES_$1)); do \
	  echo "eco: $1 takes $$$$(basename $$$$file)"; \
	  $(ECO_REV_APPLY) -d $(ECO_REV_ROOT)/$1 -i $$$$file \
	    || { echo "eco: $$$$(basename $$$$file) does not apply to the RTL of $1"; exit 1; }; \
	done
	@ls $(ECO_REV_ROOT)/$1/rtl/*.v | sort > $$@
endef
$(foreach revision,$(ECO_REV_NAMES),$(eval $(call eco_rev_copy,$(revision))))

eco-rtl: $(addprefix eco-rtl-,$(ECO_REV_NAMES))

# --------------------------------------------------------------
# Order of the patches
# --------------------------------------------------------------

# Each ECO waits on its own approval, so either may land first. B then A
# must give exactly the RTL of A then B.
ECO_REV_CHECK := $(ECO_REV_ROOT)/check

eco-check: $(addprefix $(ECO_REV_ROOT)/,$(addsuffix /rtl.list,$(ECO_REV_NAMES)))
	@rm -rf $(ECO_REV_CHECK)
	@mkdir -p $(ECO_REV_CHECK)/rtl
	@cp $(ECO_REV_RTL) $(ECO_REV_CHECK)/rtl/
	@for file in $(abspath $(ECO_PATCH_B) $(ECO_PATCH_A)); do \
	  $(ECO_REV_APPLY) -d $(ECO_REV_CHECK) -i $$file \
	    || { echo "eco-check: $$(basename $$file) does not apply after the other patch"; exit 1; }; \
	done
	@if ! diff -r $(ECO_REV_ROOT)/eco/rtl $(ECO_REV_CHECK)/rtl > $(ECO_REV_CHECK)/order.diff; then \
	  echo "eco-check: B then A differs from A then B ($(ECO_REV_CHECK)/order.diff)"; exit 1; fi
	@for revision in eco_a eco_b; do \
	  if diff -rq rtl $(ECO_REV_ROOT)/$$revision/rtl > /dev/null; then \
	    echo "eco-check: $$revision leaves the RTL unchanged"; exit 1; fi; \
	done
	@echo "eco-check: each patch applies alone, and both give the same RTL in either order"

# --------------------------------------------------------------
# Bench on a patched copy
# --------------------------------------------------------------

ifneq ($(filter bench-eco bench-eco-verilator,$(MAKECMDGOALS)),)
ifeq ($(filter $(REVISION),$(ECO_REV_NAMES)),)
$(error bench-eco: REVISION=$(REVISION) is none of $(ECO_REV_NAMES))
endif
endif

ECO_REV_BENCH   := $(ECO_REV_ROOT)/$(REVISION)/bench
ECO_REV_SHARED   = $(filter-out rtl/%,$(BENCH_SOURCES))

# The bench's own targets and run list, with the patched copy in place of rtl/
bench-eco bench-eco-verilator: bench-eco%: $(ECO_REV_ROOT)/$(REVISION)/rtl.list
	@echo "bench-eco: $(REVISION) from $(ECO_REV_ROOT)/$(REVISION)/rtl"
	@$(MAKE) --no-print-directory bench$* BENCH_DIR=$(ECO_REV_BENCH) \
	  BENCH_SOURCES="$$(tr '\n' ' ' < $<) $(ECO_REV_SHARED)"
