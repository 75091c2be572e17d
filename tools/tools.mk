# ==============================================================
# tools.mk   Tool commands used by the project's make files
# ==============================================================

# Simulation
SIM          ?= poppy sim
SIM_VERILATE ?= poppy verilate

# Synthesis
SYNTH        ?= gatesyn

# Place and route
PNR          ?= laypnr

# Equivalence
EQUIV        ?= eqcheck

# --------------------------------------------------------------
# Steps
# --------------------------------------------------------------

# One level's synthesis; tools/synth.tcl takes its inputs from SYNTH_*
SYNTH_LEVEL  = $(SYNTH) tools/synth.tcl

# A patch cone mapped onto spare cells; tools/spare_map.tcl takes its
# inputs from SPARE_*
SYNTH_SPARES = $(SYNTH) tools/spare_map.tcl

# The netlist of a placed database (DB) written to OUT
DB_NETLIST   = $(PNR) -exit tools/db_netlist.tcl

# One netlist against the RTL; tools/equiv.sh takes its inputs from EQ_*
EQUIV_LEVEL  = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv.sh

# Four-state run of a bench given as TOP FILES
SIM_FOUR_STATE = $(SIM) --top

# The same on netlists, with the cells' timing left out, so that a
# netlist runs from X with the kit's cell models
SIM_GATES      = $(SIM) -nospecify --top

# One probe run as $(call SIM_PROBE,SOURCES.f,TOP), run and build on
# PROBE_THREADS threads
SIM_PROBE      = $(SIM) --threads $(PROBE_THREADS) --build-threads $(PROBE_THREADS) --top-module $2 -f $1
