# ==============================================================
# model.mk   Murphi protocol and pipeline model checks
# ==============================================================

MODEL_SRC     := model
MODEL_BUILD   := $(BUILD)/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIME    := 300
MODEL_FAULT   ?= 1

# Configurations: name, source, constant overrides, optional "safety"
MODEL_RUNS := \
  messages:cds_messages: \
  pipeline_split_min1:cds_slice_pipeline:QUEUE=3,SHAPES=3,CREDIT_FREE_MIN=1,FIRST_MODE=0,LAST_MODE=0 \
  pipeline_split_turn_min1:cds_slice_pipeline:CREDIT_TURN=1,QUEUE=3,SHAPES=3,CREDIT_FREE_MIN=1,FIRST_MODE=0,LAST_MODE=0 \
  pipeline_split_turn_bound_min1:cds_slice_pipeline:CREDIT_TURN=1,TURN_CHECK=1,QUEUE=3,SHAPES=3,CREDIT_FREE_MIN=1,FIRST_MODE=0,LAST_MODE=0:safety \
  pipeline_split_turn_bound_min5:cds_slice_pipeline:CREDIT_TURN=1,TURN_CHECK=1,QUEUE=6,SHAPES=2,CREDIT_FREE_MIN=5,FIRST_MODE=0,LAST_MODE=0:safety \
  pipeline_split_hold_min1:cds_slice_pipeline:CREDIT_TURN=1,CREDIT_HOLD=1,HOLD=4,QUEUE=3,SHAPES=3,CREDIT_FREE_MIN=1,FIRST_MODE=0,LAST_MODE=0 \
  pipeline_split_hold_bound_min1:cds_slice_pipeline:CREDIT_TURN=1,CREDIT_HOLD=1,HOLD=4,TURN_CHECK=1,HOLD_CHECK=1,QUEUE=3,SHAPES=3,CREDIT_FREE_MIN=1,FIRST_MODE=0,LAST_MODE=0:safety \
  pipeline_split_hold_bound_min5:cds_slice_pipeline:CREDIT_TURN=1,CREDIT_HOLD=1,HOLD=4,HOLD_CHECK=1,QUEUE=7,SHAPES=2,CREDIT_FREE_MIN=5,FIRST_MODE=0,LAST_MODE=0:safety \
  pipeline_lockstep_min1:cds_slice_pipeline:CREDIT_FREE_MIN=1,FIRST_MODE=1,LAST_MODE=1 \
  pipeline_lockstep_min4:cds_slice_pipeline:CREDIT_FREE_MIN=4,FIRST_MODE=1,LAST_MODE=1

# Broken rules, one a number, each of which the models must catch
MODEL_FAULTS := \
  1:cds_messages:FAULT=1 \
  2:cds_messages:FAULT=2 \
  3:cds_messages:FAULT=3 \
  4:cds_messages:FAULT=4 \
  5:cds_messages:FAULT=5 \
  6:cds_messages:FAULT=6 \
  7:cds_slice_pipeline:FAULT=2,QUEUE=3,SHAPES=3,FIRST_MODE=0,LAST_MODE=0 \
  8:cds_slice_pipeline:FAULT=3,QUEUE=3,SHAPES=3,FIRST_MODE=0,LAST_MODE=0 \
  9:cds_slice_pipeline:SKID_DEPTH=2,QUEUE=3,SHAPES=3,FIRST_MODE=0,LAST_MODE=0 \
  10:cds_slice_pipeline:CREDIT_TURN=0,TURN_CHECK=1,QUEUE=3,SHAPES=3,FIRST_MODE=0,LAST_MODE=0 \
  11:cds_slice_pipeline:CREDIT_TURN=1,CREDIT_HOLD=0,HOLD_CHECK=1,QUEUE=3,SHAPES=3,FIRST_MODE=0,LAST_MODE=0 \
  12:cds_slice_pipeline:FAULT=5,CREDIT_TURN=1,CREDIT_HOLD=1,HOLD=4,HOLD_CHECK=1,QUEUE=3,SHAPES=3,FIRST_MODE=0,LAST_MODE=0

# Generate, compile and run one configuration. Overrides rewrite the
# model's const lines, so the checked source stays the one in model/.
# Optional: threads, time limit, rumur flags, and "safety" to drop the
# liveness property from the generated copy.
define model_run
	set -euo pipefail; \
	name=$(1); source=$(2); overrides="$(3)"; \
	model=$(MODEL_BUILD)/$$name.m; \
	cp $(MODEL_SRC)/$$source.m $$model; \
	for pair in $${overrides//,/ }; do \
	  key=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$key *: " $$model || { echo "model: $$source has no constant $$key"; exit 1; }; \
	  sed -i "s/^\(  $$key *: *\)[^;]*;/\1$$value;/" $$model; \
	done; \
	if [ "$(7)" = safety ]; then \
	  grep -q '^liveness ' $$model || { echo "model: $$source has no liveness property"; exit 1; }; \
	  sed -i '/^liveness /,$$d' $$model; \
	fi; \
	$(RUMUR) --threads $(or $(4),$(MODEL_THREADS)) $(6) --output $(MODEL_BUILD)/$$name.c $$model; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	start=$$(date +%s); \
	status=0; \
	timeout $(or $(5),$(MODEL_TIME)) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$$name.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/ in .*//' || true); \
	if [ $$status -eq 124 ]; then echo "model $$name: TIME-OUT after $(or $(5),$(MODEL_TIME)) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	  echo "model $$name: FAIL ($$states, $$seconds s)"; \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1; \
	  exit 1; \
	fi; \
	echo "model $$name: PASS ($$states, $$seconds s)"
endef

.PHONY: model model-fault model-tool model-split-snoop

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

model: model-tool
	@$(foreach run,$(MODEL_RUNS),$(call model_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),,,,$(word 4,$(subst :, ,$(run)))) &&) true

# Runs one broken variant (MODEL_FAULT=n). The target must fail.
model-fault: model-tool
	@$(foreach run,$(filter $(MODEL_FAULT):%,$(MODEL_FAULTS)),$(call model_run,fault$(MODEL_FAULT),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run)))) &&) true
	@test -n "$(filter $(MODEL_FAULT):%,$(MODEL_FAULTS))" || { echo "model: no fault $(MODEL_FAULT)"; exit 1; }

# ==============================================================
# Split mode at the threshold with snoop responses
# ==============================================================

# The searches with queues of 8 and 6 entries were stopped past 168 and
# 226 million states, still growing, so the queue is cut to 5. At that
# size a spent request credit is never returned, so only the withheld side
# of the threshold is covered. rumur proves liveness on one thread after
# the search, which would take many hours here, so the run checks the
# invariants and assertions only. The set is allocated whole (2^28 slots
# at 72 bytes a state) to avoid the memory peak of a rehash.
MODEL_SNOOP_RUN     := pipeline_split_snoop_q5:cds_slice_pipeline:QUEUE=5,SHAPES=3,CREDIT_FREE_MIN=5,FIRST_MODE=0,LAST_MODE=0
MODEL_SNOOP_THREADS := 6
MODEL_SNOOP_TIME    := 3600
MODEL_SNOOP_FLAGS   := --pack-state on --reorder-fields on --pointer-bits 48 --set-capacity 154618822656

model-split-snoop: model-tool
	@$(call model_run,$(word 1,$(subst :, ,$(MODEL_SNOOP_RUN))),$(word 2,$(subst :, ,$(MODEL_SNOOP_RUN))),$(word 3,$(subst :, ,$(MODEL_SNOOP_RUN))),$(MODEL_SNOOP_THREADS),$(MODEL_SNOOP_TIME),$(MODEL_SNOOP_FLAGS),safety)
