# ==============================================================
# base_r.tcl   Mesh port unit settings of repaired revision base_r
# ==============================================================

# Read after settings.tcl when the flow builds revision base_r at the
# base period; what is not set here stays as there.

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# The repaired base keeps the pins of releases 1.0 and 1.1, so that it
# drops into their place. The file is the grade's, which holds them.
set pin_file             base_r_pins.tcl

# --------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------

# As in the grade: gates of at least 0.5% of the level's final cells, of
# the kinds that ECOs A to C took, and spare scan flops, spread over the
# core
set spare_layout         spread
set spare_gate_kit       {INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 AO32x1 OA21x2 XOR2x2 FAx1 AO221x1 AND3x1}
set spare_gate_kits      23
set spare_flop           SDFHx1
set spare_flops          16

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# The output registers of the mesh request and write data channels sit
# behind their clock gates' own buffer levels, after the unit's mean
# arrival from which the output budgets count. As in the grade, their
# gates take the stronger cell.
set cts_port_gates       {u_port*.u_wdat_out.u_gate.u_icg u_port*.u_req_out.u_gate.u_icg}
set cts_port_gate        ICGx4_ASAP7_75t_R

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

# The router reads the output ports about 40 ps below sign-off, as in
# the grade, so the floor leaves room for it.
set route_setup_floor    -60
