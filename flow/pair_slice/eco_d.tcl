# ==============================================================
# eco_d.tcl   ECO D, metal-only, on the routed f1125 slice
# ==============================================================

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/eco_metal.tcl

set reports $build_dir/reports
set final   $build_dir/final
file mkdir $final

# The spare rule keeps each spare flop within 20 um of an fclk leaf
# buffer (specification 18.6), so a register goes no farther.
set eco_clock_reach 20.0

# New registers take the leaf whose clock arrives nearest to the turn
# register's, whose decision logic they join
set eco_clock_reference {req_turn1$_SDFFE_PP0P_}

# Required time of a new register at the slow corner, about the clock
# arrival at the decision stage (190 ps) plus the period less
# uncertainty and setup, for the order in which cells take spares
set eco_required_ps 1000

# Spares are chosen on an estimate of the patch's own timing, from the
# base's arrival and required times at its edges. A new register's
# output is taken to settle at the clock arrival plus clock to output.
set eco_placer       [list python3 $flow_dir/../scripts/eco_spare_place.py]
set eco_place_input  $build_dir/reports/eco.place.json
set eco_place_output $build_dir/reports/eco.place.txt
set eco_flop_out_ps  310

# Registers of the decision stage, whose paths make the decision loop
set decision_registers {free0* free1* ott_available* req_turn1* turn_wait* pending_*}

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

# --------------------------------------------------------------
# Base and timing before
# --------------------------------------------------------------

eco_open_base
set base_cells [eco_cell_count]
set before [eco_metal_snapshot]
set loop_setup_before [decision_slack slow max]
set loop_hold_before  [decision_slack fast min]
eco_note "decision loop before: setup $loop_setup_before ps at slow, hold $loop_hold_before ps at fast"
flow_summary eco_base

# --------------------------------------------------------------
# Patch on the spares
# --------------------------------------------------------------

set_routing_layers -signal $route_min-$route_max -clock $clock_route_min-$route_max
global_route -start_incremental

eco_metal_apply $::env(ECO_PATCH)

# The choice of spares is refined on the timing: cells of the worst
# path move to other spares of their cell while that helps, up to 40
# moves, each trying the 6 nearest
set eco_refine_target_ps 20
set eco_slew_limit_ps    300
eco_metal_refine 40 6

# A new register joins a chain ahead of a flop clocked no later than
# itself, give or take this much
set eco_scan_skew_ps 5
set scan_inserted [eco_metal_scan_insert]
set faults [eco_metal_compare $before]
if {$faults} {
    error "eco: $faults cells of the base changed, where a metal-only patch changes nets only"
}

eco_release_wires
tee -quiet -file $reports/eco.groute.txt {global_route -end_incremental -verbose}

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

set drc_count [eco_detailed_route $reports/eco.drc.rpt]
eco_note "router markers after detailed route: $drc_count"
set faults [eco_metal_compare $before]
if {$faults} {
    error "eco: $faults cells of the base changed during routing"
}

# --------------------------------------------------------------
# Final database
# --------------------------------------------------------------

global_connect
flow_save finish 1
write_db      $final/$design.odb
write_def     $final/$design.def
write_verilog -remove_cells [concat $kit_tap_master $fill_cells] $final/$design.v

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
report_checks -path_delay max -corner slow -through [get_nets eco_d_*] -group_path_count 10 -digits 1 \
    > $reports/eco.patch_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets eco_d_*] -group_path_count 10 -digits 1 \
    > $reports/eco.patch_hold.rpt

set clock_report [open $reports/finish.clock.txt w]
flow_clock_table $clock_report extracted
close $clock_report
report_clock_skew -digits 1 > $reports/finish.skew.rpt

eco_metal_record $reports/eco.spares.txt
eco_write_log $reports/eco.log
flow_summary finish [list base_cells $base_cells drc_markers $drc_count antenna_faults $antennas wiring_faults $opens \
    eco_changed [dict size $eco_changed] eco_nets [dict size $eco_touched] eco_scan_inserted $scan_inserted \
    loop_setup_before $loop_setup_before loop_setup_after $loop_setup_after \
    loop_hold_before $loop_hold_before loop_hold_after $loop_hold_after]
