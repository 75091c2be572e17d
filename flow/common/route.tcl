# ==============================================================
# route.tcl   Global route, repair, antennas and detailed route
# ==============================================================

source [file dirname [info script]]/setup.tcl

# A level with partitions times their pins through their views
if {[dict size [flow_partition_views]] > 0} {
    source $flow_dir/common/top_corners.tcl
} else {
    source $flow_dir/common/corners.tcl
}
flow_open_built cts
set reports $build_dir/reports

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# At the top, M7 crosses the partitions, whose views block M1 to M6,
# and M8 and M9 hold the supply mesh.
set_routing_layers -signal $route_min-$route_max -clock $clock_route_min-$route_max
tee -quiet -file $reports/route.groute_first.txt {global_route -congestion_iterations 100 -verbose}

# --------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
# A level may ask for slew margin where sign-off's extraction reads its
# long, lightly driven nets above the router's estimate
if {[info exists repair_slew_margin]} {
    repair_design -slew_margin $repair_slew_margin
} else {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin_route
flow_repair_hold $hold_margin
detailed_placement
tee -quiet -file $reports/route.groute_repaired.txt {global_route -end_incremental -verbose}
estimate_parasitics -global_routing

# --------------------------------------------------------------
# Judgement at global route
# --------------------------------------------------------------

# Detailed routing takes most of the run, so a layout that overflows
# or misses setup by more than the floor stops here.
set overflow ""
foreach name {groute_first groute_repaired} {
    set file [open $reports/route.$name.txt]
    set text [read $file]
    close $file
    regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow
}
if {$overflow eq ""} {
    error "route: no overflow figure in the global route's report"
}
flow_summary groute [list overflow $overflow]
write_db $build_dir/groute.odb

set wns [worst_slack -max]
if {$overflow > 0} {
    error "route: global route ends with $overflow overflow"
}
if {$wns < $route_setup_floor} {
    error "route: setup at global route is [format %.1f $wns] ps, below the floor of $route_setup_floor ps"
}

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------

set antennas [check_antennas -report_file $reports/route.antenna_global.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only -ratio_margin 10
}

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

detailed_route \
    -output_drc     $reports/route.drc.rpt \
    -droute_end_iter 64 \
    -verbose        1

set file [open $reports/route.drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/route.antenna.rpt]

flow_save route 1
flow_summary route [list overflow $overflow drc_markers $drc_count antenna_faults $antennas]
