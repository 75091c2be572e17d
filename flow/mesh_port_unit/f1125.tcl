# ==============================================================
# f1125.tcl   Mesh port unit settings of the 1.125 GHz speed grade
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
set spare_gate_kits      23
set spare_flop           SDFHx1
set spare_flops          16

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# The output registers of the mesh request and write data channels
# come one clock gate behind the mean arrival. Their gates take the
# clock one level up the tree, so that these registers launch near the
# mean, from which the output budgets count.
set cts_early_gates      {u_port*.u_wdat_out.u_gate.u_icg u_port*.u_req_out.u_gate.u_icg}
set cts_early_levels     1

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------

# The mesh output ports keep out of hold repair, which reads them 20 to
# 40 ps below sign-off. Release 1.1's sign-off read at least 33 ps of
# hold on them at FF, with the registers 25 ps later than now.
set hold_kept_ports      {mesh*}

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

# The router times an output budget's reference register as a capture
# clock, early and with reconvergence credit, which reads about 40 ps
# below sign-off on the output ports, so the floor leaves room for it.
set route_setup_floor    -60
