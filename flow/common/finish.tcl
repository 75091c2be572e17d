# ==============================================================
# finish.tcl   Fill, final database, DEF, netlist and parasitics
# ==============================================================

source [file dirname [info script]]/setup.tcl

# A level with partitions times their pins through their views
if {[dict size [flow_partition_views]] > 0} {
    source $flow_dir/common/top_corners.tcl
} else {
    source $flow_dir/common/corners.tcl
}
flow_open_built route
set reports $build_dir/reports
set final   $build_dir/final
file mkdir $final

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------

# Every row is filled, since an n-well with no cell over it reaches
# no tap. Decap cells carry M1 obstructions that can crowd the
# routed wires, so only plain fillers go in.
filler_placement $fill_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Final database
# --------------------------------------------------------------

# The database and DEF are written before extraction, which drops
# the router's patches.
flow_save finish 1
write_db      $final/$design.odb
write_def     $final/$design.def
write_verilog -remove_cells [concat $kit_tap_master $fill_cells] $final/$design.v

# --------------------------------------------------------------
# Checks of the routed layout
# --------------------------------------------------------------

set drc_file $reports/finish.drc.rpt
drt::check_drc -output_file $drc_file
set file [open $drc_file]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/finish.antenna.rpt]
set opens    [check_wiring]

# --------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final/$design.spef
read_spef  $final/$design.spef
flow_built_constraints
read_spef  $final/$design.spef

set clock_report [open $reports/finish.clock.txt w]
flow_clock_table $clock_report extracted
close $clock_report
puts [exec cat $reports/finish.clock.txt]
if {[dict size [flow_partition_views]] > 0} {
    source $flow_dir/common/top_balance.tcl
    top_balance_report $reports/finish.balance.txt
}
report_clock_skew -digits 1 > $reports/finish.skew.rpt

flow_summary finish [list drc_markers $drc_count antenna_faults $antennas wiring_faults $opens]
