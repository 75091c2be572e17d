# ==============================================================
# f1125.tcl   Mesh port unit settings of the 1.125 GHz speed grade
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
set spare_gate_kits      23
set spare_flop           SDFHx1
set spare_flops          16

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# The output registers of the mesh request and write data channels
# come one clock gate and two buffer levels behind the clock port, about
# 15 ps after the unit's mean arrival, from which the output budgets
# count. Their gates take a cell of four times the drive, which brings
# them to about the mean.
set cts_port_gates       {u_port*.u_wdat_out.u_gate.u_icg u_port*.u_req_out.u_gate.u_icg}
set cts_port_gate        ICGx4_ASAP7_75t_R

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

# The router times an output budget's reference register as a capture
# clock, early and with reconvergence credit, which reads about 40 ps
# below sign-off on the output ports, so the floor leaves room for it.
set route_setup_floor    -60
