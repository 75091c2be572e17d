# ==============================================================
# f1125.tcl   Top-level settings of the 1.125 GHz speed grade
# ==============================================================

# Read after settings.tcl when the flow builds revision f1125 at an
# fclk period of 888 ps; what is not set here stays as there.

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# The grade keeps release 1.1's pins, so that it drops into its place.
# The core and mesh pins stand behind the partitions' pins, which keep
# release 1.1's too, and the file holds the north pins.
set pin_file             f1125_pins.tcl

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

# The delay buffers on the partitions' clock pins come in steps of 5 to
# 10 ps, so a partition can still lead the top's mean by that much at
# FF, and flat timing then reads the top's own inputs that much shorter
# of hold. The flow repairs them as if they came 6 ps before the mean.
set hold_input_lead      {ahb_* 6}

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

# The router reads the output ports about 40 ps below sign-off, as in
# the partitions.
set route_setup_floor    -60

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# The mesh port unit's port register gates sit one level up its tree,
# so its earliest registers lead its mean by some 30 ps. Each partition
# is balanced on its registers' mean arrival instead of its earliest,
# which keeps every level's mean, from which the budgets count, near
# the top's.
set cts_balance_on       mean

# Flat timing takes one mean over every level's registers, so a
# partition's lead on the top's mean moves the reference of the top's
# own ports. With 12 ps of lead the AHB-Lite inputs read 20 ps less
# hold in flat timing than at the top alone. The partitions are aimed
# at the top's mean, and the slices' core inputs carry their own hold
# margin for flat timing instead (pair slice settings).
set cts_balance_margin   0

# The delay cells' slow and fast delays differ in ratio from the trees',
# so a balance at the fast corner alone left two slices 13 and 19 ps
# behind the top's mean at SS, which flat timing takes from the
# AHB-Lite inputs' setup. Each partition is balanced on the worse of
# the two corners.
set cts_balance_corners  {fast slow}
