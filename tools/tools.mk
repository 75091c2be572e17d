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

# The netlist of a placed database (DB) written to OUT
DB_NETLIST   = $(PNR) -exit tools/db_netlist.tcl

# One netlist against the RTL; tools/equiv.sh takes its inputs from EQ_*
EQUIV_LEVEL  = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv.sh
