# ==============================================================
# db_netlist.tcl   Netlist of a placed database, for equivalence
# ==============================================================

read_db $env(DB)

# Taps and fill carry no logic and have no Liberty function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(OUT)
