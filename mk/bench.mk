# ==============================================================
# bench.mk   Testbench runs on the simulator and on Verilator
# ==============================================================

BENCH_DIR     := $(BUILD)/bench
BENCH_TOP     := zingel_cds_tb
BENCH_PERIOD  := 0.941
BENCH_THREADS := 3
BENCH_SOURCES := $(sort $(wildcard rtl/*.v)) models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v \
                 tb/cds_tb_pkg.sv tb/zingel_cds_tb.sv
BENCH_DEPENDS := $(BENCH_SOURCES) $(wildcard tb/*.svh) designs/zingel_cds.json

# Runs as the design lists them, with @ for the spaces inside one run
BENCH_RUNS    := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", "@") for r in json.load(open("designs/zingel_cds.json"))["bench"]["plusargs"]))')

# A run passes when its log holds BENCH PASS and no BENCH FAIL
define bench_verdict
  name=$$(echo "$$run" | tr -d '+' | tr '@' ','); \
  if grep -q '^BENCH PASS' "$(1)/$$name.log" && ! grep -q 'BENCH FAIL' "$(1)/$$name.log"; then \
    passed=$$((passed + 1)); echo "PASS  $$name"; \
  else \
    failed=$$((failed + 1)); echo "FAIL  $$name  ($(1)/$$name.log)"; \
  fi
endef

# --------------------------------------------------------------
# Simulator runs
# --------------------------------------------------------------

.PHONY: bench
bench: $(BENCH_DIR)/sources.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | tr -d '+' | tr '@' ','); \
	  $(SIM) -f $(BENCH_DIR)/sources.f --top-module $(BENCH_TOP) --threads $(BENCH_THREADS) \
	    $$(echo "$$run" | tr '@' ' ') +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  $(call bench_verdict,$(BENCH_DIR)); \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BENCH_DIR)/sources.f: $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_DIR)
	@echo "+incdir+tb" > $@
	@for file in $(BENCH_SOURCES); do echo "$$file" >> $@; done

# --------------------------------------------------------------
# Probe runs, outside the design's run list
# --------------------------------------------------------------

BENCH_PROBES    ?= +test=tracker_share@+seed=1
BENCH_PROBE_DIR := $(BENCH_DIR)/probe

.PHONY: bench-probe
bench-probe: $(BENCH_DIR)/sources.f
	@mkdir -p $(BENCH_PROBE_DIR)
	@passed=0; failed=0; \
	for run in $(BENCH_PROBES); do \
	  name=$$(echo "$$run" | tr -d '+' | tr '@' ','); \
	  $(SIM) -f $(BENCH_DIR)/sources.f --top-module $(BENCH_TOP) --threads $(BENCH_THREADS) \
	    $$(echo "$$run" | tr '@' ' ') +period_ns=$(BENCH_PERIOD) > $(BENCH_PROBE_DIR)/$$name.log 2>&1; \
	  $(call bench_verdict,$(BENCH_PROBE_DIR)); \
	done; \
	echo "bench-probe: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Verilator build and runs, as the sign-off command makes them
# --------------------------------------------------------------

BENCH_VL_DIR := $(BENCH_DIR)/verilator

.PHONY: bench-verilator
bench-verilator: $(BENCH_VL_DIR)/$(BENCH_TOP)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | tr -d '+' | tr '@' ','); \
	  $(BENCH_VL_DIR)/$(BENCH_TOP) $$(echo "$$run" | tr '@' ' ') +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_VL_DIR)/$$name.log 2>&1; \
	  $(call bench_verdict,$(BENCH_VL_DIR)); \
	done; \
	echo "bench-verilator: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BENCH_VL_DIR)/$(BENCH_TOP): $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_VL_DIR)
	$(SIM_VERILATE) --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps -Itb \
	  $(BENCH_SOURCES) -Mdir $(BENCH_VL_DIR)/obj -o ../$(BENCH_TOP) > $(BENCH_VL_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_VL_DIR)/build.log; exit 1; }

