# ==============================================================
# Makefile   Zingel-CDS build, test and sign-off entry points
# ==============================================================

SHELL      := /bin/bash
BUILD      ?= build
LEVELS     := pair_slice mesh_port_unit zingel_cds
THREADS    ?= 8

# Constraints and flow settings of the speed grade being built; empty
# for the 1.0625 GHz grade (mk/grade.mk sets them for the others)
CONSTRAINTS ?= constraints
FLOW_GRADE  ?=

.PHONY: all help
all: bench

help:
	@echo "targets: bench model synth floorplan place signoff early ci clean"

include tools/tools.mk
-include mk/*.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
