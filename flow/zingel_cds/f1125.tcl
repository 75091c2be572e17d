# ==============================================================
# f1125.tcl   Top-level settings of the 1.125 GHz speed grade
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
set spare_gate_kits      7
set spare_flop           SDFHx1
set spare_flops          8

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------

# The chip's mesh outputs keep out of hold repair. The router reads
# their hold against the budget's reference register at its late
# arrival, and put 99 hold cells on paths from the mesh port unit that
# sign-off passed with 47 ps or more at FF (release 1.1), which cost
# those ports up to 150 ps of setup.
set hold_kept_ports      {mesh*}

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

# The router reads the output ports about 40 ps below sign-off, as in
# the partitions.
set route_setup_floor    -60
