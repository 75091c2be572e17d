# ==============================================================
# probes.mk   Measurement runs outside the design's run list
# ==============================================================

PROBE_DIR     := $(BUILD)/probes
PROBE_THREADS ?= 1
PROBE_MODELS  := models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v

# --------------------------------------------------------------
# Core 1's wait under release 1.0's request share rule
# --------------------------------------------------------------

# The bench's tracker_share_rate on both revisions of release 1.0, with
# core 0 at the rule's 2 requests in any 8 cycles, over many seeds of the
# 2,000-cycle window and a few of a long one. The run's own bound is not
# the verdict here. The longest wait is reported, and the target fails
# only when a run gives no figures or the tracker is not kept full.
SHARE_WAIT_REVISIONS ?= base eco
SHARE_WAIT_RATE      ?= 2
SHARE_WAIT_SEEDS     ?= $(shell seq 1 48)
SHARE_WAIT_LONG      ?= 1 2 3 4
SHARE_WAIT_WINDOW    ?= 20000
SHARE_WAIT_DIR       := $(PROBE_DIR)/share_wait

# One revision: the bench of its patched copy, its runs and their figures
define share_wait_revision
	dir=$(SHARE_WAIT_DIR)/$1; mkdir -p $$dir; \
	{ echo "+incdir+$(ECO_REV_ROOT)/$1/tb"; cat $(ECO_REV_ROOT)/$1/rtl.list; \
	  for file in $(PROBE_MODELS) $(ECO_REV_ROOT)/$1/tb/cds_tb_pkg.sv $(ECO_REV_ROOT)/$1/tb/zingel_cds_tb.sv; do \
	  echo "$$file"; done; } > $$dir/sources.f; \
	for seed in $(SHARE_WAIT_SEEDS); do \
	  $(call SIM_PROBE,$$dir/sources.f,$(BENCH_TOP)) +test=tracker_share_rate +core0_rate=$(SHARE_WAIT_RATE) \
	    +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$dir/window2000_seed$$seed.log 2>&1; \
	done; \
	for seed in $(SHARE_WAIT_LONG); do \
	  $(call SIM_PROBE,$$dir/sources.f,$(BENCH_TOP)) +test=tracker_share_rate +core0_rate=$(SHARE_WAIT_RATE) \
	    +seed=$$seed +period_ns=$(BENCH_PERIOD) +share_window=$(SHARE_WAIT_WINDOW) +watchdog_us=400 \
	    > $$dir/window$(SHARE_WAIT_WINDOW)_seed$$seed.log 2>&1; \
	done; \
	echo "probe-share-wait: revision $1"; \
	python3 tests/probes/share_wait.py $$dir || exit 1;
endef

.PHONY: probe-share-wait
probe-share-wait: $(foreach revision,$(SHARE_WAIT_REVISIONS),$(ECO_REV_ROOT)/$(revision)/rtl.list $(ECO_REV_ROOT)/$(revision)/tb.list)
	@rm -rf $(SHARE_WAIT_DIR)
	@$(foreach revision,$(SHARE_WAIT_REVISIONS),$(call share_wait_revision,$(revision))) true

# --------------------------------------------------------------
# Rate of a split pair below full rate
# --------------------------------------------------------------

# The directed bench of tests/probes on revision f1125_d: both cores of
# pair 0 offer write beats at a given share of cycles, and the bundles
# that the pair carries are counted on its mesh port. Each setting is
# OFFER0:OFFER1 in percent.
SPLIT_RATE_REVISION ?= f1125_d
SPLIT_RATE_OFFERS   ?= 100:100 55:55 55:0 75:75 40:40
SPLIT_RATE_SEEDS    ?= 1 2 3
SPLIT_RATE_WINDOW   ?= 4000
SPLIT_RATE_DIR      := $(PROBE_DIR)/split_rate

.PHONY: probe-split-rate
probe-split-rate: $(ECO_REV_ROOT)/$(SPLIT_RATE_REVISION)/rtl.list
	@rm -rf $(SPLIT_RATE_DIR)
	@mkdir -p $(SPLIT_RATE_DIR)
	@{ cat $(ECO_REV_ROOT)/$(SPLIT_RATE_REVISION)/rtl.list; for file in $(PROBE_MODELS) tests/probes/split_rate_tb.sv; do \
	  echo "$$file"; done; } > $(SPLIT_RATE_DIR)/sources.f
	@for offer in $(SPLIT_RATE_OFFERS); do \
	  for seed in $(SPLIT_RATE_SEEDS); do \
	    log=$(SPLIT_RATE_DIR)/offer$${offer/:/_}_seed$$seed.log; \
	    $(call SIM_PROBE,$(SPLIT_RATE_DIR)/sources.f,split_rate_tb) +offer0=$${offer%:*} +offer1=$${offer#*:} \
	      +seed=$$seed +window=$(SPLIT_RATE_WINDOW) > $$log 2>&1; \
	  done; \
	done
	@python3 tests/probes/split_rate.py $(SPLIT_RATE_DIR)
