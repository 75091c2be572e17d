# ==============================================================
# corners.tcl   Two-corner sessions and stage summaries
# ==============================================================

# --------------------------------------------------------------
# Sessions
# --------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, so
# the stages behind the tree load both corners' libraries.
proc flow_read_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [kit_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# The SDC is read again once the tree stands, so that its port
# budgets count from the registers' mean clock arrival.
proc flow_built_constraints {} {
    set ::clock_tree_built 1
    flow_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
    set kept [flow_hold_kept]
    if {[llength $kept]} {
        set_false_path -hold -to $kept
    }
    flow_hold_inputs
}

# Flat timing derates the top's share of the clock path to a partition
# as well, which the partition alone does not see, so its inputs read
# less hold there. The input ports of each pattern in hold_input_lead
# are taken to arrive that many ps before the mean in the flow's own
# sessions, which the committed constraints leave at their budgets.
proc flow_hold_inputs {} {
    if {![info exists ::hold_input_lead]} {
        return
    }
    set reference [at_mean_arrival $::clock_name]
    foreach {pattern lead} $::hold_input_lead {
        set ports [get_ports -quiet -filter "direction == input" $pattern]
        if {![llength $ports]} {
            error "hold: hold_input_lead $pattern names no input port"
        }
        set_input_delay {*}$reference -min [expr {-$lead}] $ports
        puts "hold: [llength $ports] input ports $pattern taken $lead ps early"
    }
}

proc flow_open_built {stage} {
    flow_read_corners
    read_db $::build_dir/$stage.odb
    flow_built_constraints
}

# --------------------------------------------------------------
# Clock arrival
# --------------------------------------------------------------

# {corner {count min mean max}} of the clock arrivals, in ps, at the
# sinks that the SDC's helper finds. The SRAM clock pins are among
# them here, though sign-off leaves them out.
proc flow_clock_spread {clock} {
    set spread {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set spread $corner [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
    return $spread
}

# Registers on port paths. The ports held by case analysis reach
# every scan flop and are left out.
proc flow_port_registers {} {
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        dict set registers [get_full_name [$pin instance]] 1
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [list $::clock_port {*}$::case_ports]} {
            lappend inputs $port
        }
    }
    set ends {}
    foreach inst [concat \
            [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        set name [get_full_name $inst]
        if {[dict exists $registers $name]} {
            dict set ends $name 1
        }
    }
    return $ends
}

proc flow_port_spread {clock} {
    set ports [flow_port_registers]
    set spread {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        set count 0
        dict for {pin time} $pins {
            if {[dict exists $ports [get_full_name [$pin instance]]]} {
                set worst [expr {max($worst, abs($time - $mean))}]
                incr count
            }
        }
        dict set spread $corner [list $count $worst]
    }
    return $spread
}

# One row a corner: sinks, arrival range and mean, and the worst
# distance of a port register from the mean.
proc flow_clock_table {channel label} {
    set ports [flow_port_spread $::clock_name]
    puts $channel [format "%-9s %-6s %6s %8s %8s %8s %8s %6s %8s" \
        state corner sinks min_ps mean_ps max_ps skew_ps ports port_ps]
    dict for {corner entry} [flow_clock_spread $::clock_name] {
        lassign $entry count low mean high
        lassign [dict get $ports $corner] port_count port_worst
        puts $channel [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f %6d %8.1f" \
            $label $corner $count $low $mean $high [expr {$high - $low}] $port_count $port_worst]
    }
}

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

proc flow_summary {stage {extra {}}} {
    set reports $::build_dir/reports
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt

    set file [open $reports/$stage.summary.txt w]
    puts $file [format "%-18s %.1f" setup_wns_ps [worst_slack -max]]
    puts $file [format "%-18s %.1f" setup_tns_ps [total_negative_slack -max]]
    puts $file [format "%-18s %.1f" hold_wns_ps  [worst_slack -min]]
    puts $file [format "%-18s %.1f" hold_tns_ps  [total_negative_slack -min]]
    puts $file [format "%-18s %d"   slew_faults  [sta::max_slew_violation_count]]
    puts $file [format "%-18s %d"   cap_faults   [sta::max_capacitance_violation_count]]
    set cells 0
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER BLOCK}} {
            incr cells
        }
    }
    puts $file [format "%-18s %d" cells $cells]
    foreach {name value} $extra {
        puts $file [format "%-18s %s" $name $value]
    }
    close $file
    puts "summary: [string map {\n {; }} [string trim [exec cat $reports/$stage.summary.txt]]]"
}

# --------------------------------------------------------------
# Hold repair
# --------------------------------------------------------------

# The dont-use list bars every *xp* cell, the kit's hold buffers
# among them, and hold repair then strings BUFx4 cells at about half
# their delay for the same area. The hold buffers are let in for
# hold repair alone, so that no other repair picks a slow cell.
proc flow_repair_hold {margin} {
    unset_dont_use $::kit_hold_cells
    repair_timing -hold -hold_margin $margin -allow_setup_violations
    set_dont_use $::kit_hold_cells
}

# The output ports named in hold_kept_ports stay out of every repair of
# hold once the tree is built, by a false path of the flow's own that
# no constraint file holds. The router reads their hold against the
# budget's reference register at its late arrival, some 20 to 40 ps
# below sign-off, and would put hold buffers on paths that sign-off
# passes, at the cost of their setup. Sign-off and flat timing judge
# their hold, and the flow's stage reports leave them out.
proc flow_hold_kept {} {
    if {![info exists ::hold_kept_ports] || ![llength $::hold_kept_ports]} {
        return {}
    }
    set names {}
    foreach pattern $::hold_kept_ports {
        foreach name [flow_ports $pattern] {
            if {[[[flow_block] findBTerm $name] getIoType] eq "OUTPUT"} {
                lappend names $name
            }
        }
    }
    if {![llength $names]} {
        error "hold: hold_kept_ports $::hold_kept_ports names no output port"
    }
    puts "hold: [llength $names] output ports left out of hold repair"
    return [get_ports $names]
}
