# ==============================================================
# place.tcl   Detailed placement stage and placement reports
# ==============================================================

source [file dirname [info script]]/setup.tcl
flow_open global

# --------------------------------------------------------------
# Spares and legal placement
# --------------------------------------------------------------

source $flow_dir/common/spares.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

flow_hook place
source $flow_dir/common/guards.tcl
flow_save place 1

# --------------------------------------------------------------
# Timing at the slow corner
# --------------------------------------------------------------

set reports $build_dir/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place.hold.rpt
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -digits 1 > $reports/place.endpoints.rpt
set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]

# --------------------------------------------------------------
# Size and congestion
# --------------------------------------------------------------

report_design_area > $reports/place.area.rpt
report_cell_usage > $reports/place.cells.rpt
tee -quiet -file $reports/place.congestion.rpt {global_route -verbose -allow_congestion}

# --------------------------------------------------------------
# Static drop
# --------------------------------------------------------------

# Cells take the default activity and each SRAM the fixed power that
# the drop budget assumes. The grid is fed over its supply pins.
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
foreach sram [flow_macros $sram_master] {
    set_pdnsim_inst_power -inst [$sram getName] -power $sram_power_w
}
set drop {}
foreach net {VDD VSS} {
    with_output_to_variable text {analyze_power_grid -net $net -source_type STRAPS}
    puts $text
    regexp {Percentage drop\s*:\s*([\d.]+)} $text -> percent
    lappend drop $percent
}

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

set file [open $reports/place.congestion.rpt]
set text [read $file]
close $file
set overflow ""
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+\s*/\s*\d+\s*/\s*\d+)} $text -> overflow

set dbu   [flow_dbu]
set core  [[flow_block] getCoreArea]
set cells 0
set area  0.0
foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {![$master isBlock]} {
        incr cells
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Slack is in the library's time unit, ps for this kit.
set summary [open $reports/place.summary.txt w]
puts $summary [format "setup_wns_ps      %.1f" $wns]
puts $summary [format "setup_tns_ps      %.1f" $tns]
puts $summary [format "hold_wns_ps       %.1f" $hold]
puts $summary [format "placed_cells      %d" $cells]
puts $summary [format "utilization_pct   %.1f" [expr {100.0 * $area / $core_area}]]
puts $summary [format "overflow_h_v_all  %s" $overflow]
puts $summary [format "ir_drop_pct       %s (VDD VSS)" $drop]
close $summary
