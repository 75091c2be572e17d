# ==============================================================
# base_r.tcl   Top-level settings of repaired revision base_r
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
# core. An earlier base_r top ended with 17,722 cells, which seven kits
# missed, so the top takes eight.
set spare_layout         spread
set spare_gate_kit       {INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 AO32x1 OA21x2 XOR2x2 FAx1 AO221x1 AND3x1}
set spare_gate_kits      8
set spare_flop           SDFHx1
set spare_flops          8

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------

# As in the grade, the chip's mesh outputs keep out of hold repair. The
# router reads their hold against the budget's reference register at its
# late arrival, and with the mesh port unit's stronger port register
# gates it put chains of three hold cells on them, which cost
# mesh1_req_valid 1.2 ps of setup in flat timing.
set hold_kept_ports      {mesh*}

# Sign-off read 38 scan enable pins of spine registers 4.5 ps above the
# 320 ps slew limit at SS, behind one repair buffer (BUFx2, 37 loads)
# that the router's estimate passed. The repair on global routes keeps
# 10% of margin on slew.
set repair_slew_margin   10
