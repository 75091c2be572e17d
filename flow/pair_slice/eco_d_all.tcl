# ==============================================================
# eco_d_all.tcl   ECO D on the routed f1125 slice, all layers
# ==============================================================

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/eco_metal.tcl

set reports $build_dir/reports
set final   $build_dir/final
file mkdir $final

# ECO D under the ECO rules of the specification (13): spares within
# reach take patch cells, other cells are added, and repair may size and
# buffer. Its metal-only form (eco_d.tcl) missed 888 ps by a few ps.
# Spares farther than this from a patch cell's nets are left alone.
set eco_spare_reach 20.0

# New registers are clocked from an fclk leaf buffer of the ungated tree
# within the spare rule's 20 um, the one whose arrival lies nearest to
# the turn register's, and join a scan chain ahead of a flop clocked no
# later than themselves.
set eco_clock_reach     20.0
set eco_clock_reference {req_turn1$_SDFFE_PP0P_}
set eco_scan_skew_ps    5

proc eco_clock_leaf {port place} {
    lassign [eco_metal_leaf $port $place] distance leaf buffer
    if {$leaf eq ""} {
        set ::eco_clock_reach 1000.0
        lassign [eco_metal_leaf $port $place] distance leaf buffer
        set ::eco_clock_reach 20.0
    }
    return $leaf
}

# Registers of the decision stage, whose paths make the decision loop
set decision_registers {free0* free1* ott_available* req_turn1* turn_wait* turn_held_q* turn_hold_due* pending_*}

proc decision_slack {corner delay} {
    set pins {}
    foreach pattern $::decision_registers {
        foreach cell [get_cells -quiet $pattern] {
            lappend pins {*}[get_pins -quiet [get_full_name $cell]/D]
        }
    }
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [format %.1f $worst]
}

# Gates that the patch leaves driving nothing stay where they are,
# because the frozen placement allows no base cell to be removed.
set eco_remove_dead 0

# The turn register is made as a scan twin, so that it can join a chain
set eco_scan_twins 1

# Repair sees the patch by placement estimates, which came out 17 ps
# above the routed slack for ECO A, so repair aims this far above the
# route margin.
set eco_setup_margin [expr {$setup_margin_route + 20}]

# --------------------------------------------------------------
# Base and timing before
# --------------------------------------------------------------

eco_open_base
set base_cells [eco_cell_count]
set loop_setup_before [decision_slack slow max]
set loop_hold_before  [decision_slack fast min]
eco_note "decision loop before: setup $loop_setup_before ps at slow, hold $loop_hold_before ps at fast"
flow_summary eco_base

# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------

set_routing_layers -signal $route_min-$route_max -clock $clock_route_min-$route_max
global_route -start_incremental

eco_apply $::env(ECO_PATCH)
set scan_inserted [eco_metal_scan_insert]

remove_fillers
eco_spread 20
eco_legalize
eco_repair $eco_setup_margin $hold_margin
eco_legalize
check_placement -verbose

eco_release_wires
tee -quiet -file $reports/eco.groute.txt {global_route -end_incremental -verbose}

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

set drc_count [eco_detailed_route $reports/eco.drc.rpt]
eco_note "router markers after detailed route: $drc_count"

# --------------------------------------------------------------
# Fill and final database
# --------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

set base_moved [eco_moved_base]
flow_save finish 1
write_db      $final/$design.odb
write_def     $final/$design.def
write_verilog -remove_cells [concat $kit_tap_master $fill_cells] $final/$design.v

# --------------------------------------------------------------
# Checks of the routed layout
# --------------------------------------------------------------

drt::check_drc -output_file $reports/finish.drc.rpt
set file [open $reports/finish.drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/finish.antenna.rpt]
set opens    [check_wiring]

# --------------------------------------------------------------
# Extraction and timing after
# --------------------------------------------------------------

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final/$design.spef
read_spef  $final/$design.spef
flow_built_constraints
read_spef  $final/$design.spef

set loop_setup_after [decision_slack slow max]
set loop_hold_after  [decision_slack fast min]
eco_note "decision loop after: setup $loop_setup_after ps at slow, hold $loop_hold_after ps at fast"

set clock_report [open $reports/finish.clock.txt w]
flow_clock_table $clock_report extracted
close $clock_report
report_clock_skew -digits 1 > $reports/finish.skew.rpt

eco_write_log $reports/eco.log
flow_summary finish [list base_cells $base_cells drc_markers $drc_count antenna_faults $antennas wiring_faults $opens \
    eco_base_moved $base_moved eco_dead [llength $eco_dead] eco_removed [llength $eco_removed] eco_changed [dict size $eco_changed] \
    eco_nets [dict size $eco_touched] eco_scan_inserted $scan_inserted \
    loop_setup_before $loop_setup_before loop_setup_after $loop_setup_after \
    loop_hold_before $loop_hold_before loop_hold_after $loop_hold_after]
