# ==============================================================
# f1125.tcl   Pair slice settings of the 1.125 GHz speed grade
# ==============================================================

# Read after settings.tcl when the flow builds revision f1125 at an
# fclk period of 888 ps; what is not set here stays as there.

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# The grade keeps release 1.1's pins, so that it drops into its place.
set pin_file             f1125_pins.tcl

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
# Timing repair
# --------------------------------------------------------------

# Flat timing read the hold of the core inputs 15 ps below the slice
# alone, from the 5% derate on the top's 140 ps share of the clock path
# at FF, so the flow repairs them as if they came 15 ps before the mean.
set hold_input_lead      {core* 15}

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

# The router reads the output ports about 40 ps below sign-off, which
# times the budget's reference register at its late arrival.
set route_setup_floor    -60
