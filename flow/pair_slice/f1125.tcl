# ==============================================================
# f1125.tcl   Pair slice settings of the 1.125 GHz speed grade
# ==============================================================

# Read after settings.tcl when the flow builds revision f1125 at an
# fclk period of 888 ps; what is not set here stays as there.

# --------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------

# Gates of at least 0.5% of the level's final cells, of the kinds that
# ECOs A to C took, and spare scan flops, spread over the core
set spare_layout         spread
set spare_gate_kit       {INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 AO32x1 OA21x2 XOR2x2 FAx1 AO221x1 AND3x1}
set spare_gate_kits      11
set spare_flop           SDFHx1
set spare_flops          8

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

# The router reads the output ports about 40 ps below sign-off, which
# times the budget's reference register at its late arrival.
set route_setup_floor    -60
