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
