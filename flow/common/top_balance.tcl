# ==============================================================
# top_balance.tcl   Partition clock pins against the top's registers
# ==============================================================

# The tree builder balances the top's registers against the latest
# path inside each partition, which is its SRAMs' clock. The port
# budgets count from the registers' mean arrival at every level, so
# each partition's clock pin is then delayed until its earliest
# register, by its view's min_clock_tree_path, is clocked a little
# ahead of the top's mean.

# --------------------------------------------------------------
# Views and arrivals
# --------------------------------------------------------------

# {slew delay ...} of the rising min_clock_tree_path at a partition's
# clock pin, read from its view.
proc top_view_insertion {lib pin} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    set arc   [string first "timing_type : min_clock_tree_path" $text $start]
    if {$start < 0 || $arc < 0} {
        error "balance: $lib has no min_clock_tree_path on $pin"
    }
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
    set table {}
    foreach slew [split $slews ,] delay [split $values ,] {
        lappend table $slew $delay
    }
    return $table
}

# With cts_balance_on set to mean, a partition is balanced on its
# registers' mean arrival, which its port budgets count from: the gap
# from its earliest register to the mean, as its views session read
# them, goes on top of the model's insertion.
proc top_view_offset {file} {
    if {![info exists ::cts_balance_on] || $::cts_balance_on ne "mean"} {
        return 0.0
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {min_ps ([-\d.]+) mean_ps ([-\d.]+)} $text -> low mean]} {
        error "balance: $file has no register arrivals"
    }
    return [expr {$mean - $low}]
}

proc top_interpolate {table x} {
    set last_x ""
    foreach {table_x table_y} $table {
        if {$x <= $table_x} {
            if {$last_x eq ""} {
                return $table_y
            }
            return [expr {$last_y + ($table_y - $last_y) * ($x - $last_x) / ($table_x - $last_x)}]
        }
        set last_x $table_x
        set last_y $table_y
    }
    return $last_y
}

# Rising arrival at a pin in one corner, midway between early and late.
proc top_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $::clock_name] $text -> early late]} {
        error "balance: no rising $::clock_name arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# {instance {arrival insertion register}} of each partition in one
# corner, in ps.
proc top_partition_clocks {corner} {
    set found {}
    dict for {name dir} [flow_partition_views] {
        set table [top_view_insertion $dir/$name.$corner.lib $::clock_port]
        foreach inst [flow_macros $name] {
            set pin       [get_pins [$inst getName]/$::clock_port]
            set arrival   [top_arrival $pin $corner]
            set insertion [expr {[top_interpolate $table [get_property $pin slew_max]] + [top_view_offset $dir/$name.$corner.clock]}]
            dict set found [$inst getName] [list $arrival $insertion [expr {$arrival + $insertion}]]
        }
    }
    return $found
}

proc top_register_mean {corner} {
    lassign [dict get [flow_clock_spread $::clock_name] $corner] count low mean high
    return $mean
}

# --------------------------------------------------------------
# Delay on the partition branches
# --------------------------------------------------------------

# Hold is the narrow side: a partition clocked after the top's mean
# misses hold on the core inputs that run straight to its pins, and
# one clocked well before it misses hold on its core outputs. Buffers
# go in one at a time right at the pin, each of the size and
# threshold from the list that brings the partition's registers
# nearest to the margin ahead of the top's mean at the corners of
# cts_balance_corners (the fast one unless set), judged by the worse
# corner. A buffer that brings them no nearer is taken out again.
proc top_gap {name corner mean} {
    lassign [dict get [top_partition_clocks $corner] $name] arrival insertion register
    return [expr {$register - $mean}]
}

proc top_balance_miss {name means margin} {
    set miss 0.0
    dict for {corner mean} $means {
        set miss [expr {max($miss, abs([top_gap $name $corner $mean] + $margin))}]
    }
    return $miss
}

proc top_balance {cells margin limit} {
    set corners [expr {[info exists ::cts_balance_corners] ? $::cts_balance_corners : {fast}}]
    set means {}
    foreach corner $corners {
        dict set means $corner [top_register_mean $corner]
    }
    set db [ord::get_db]
    foreach inst [flow_macros] {
        set name [$inst getName]
        if {![dict exists [top_partition_clocks fast] $name]} {
            continue
        }
        set miss  [top_balance_miss $name $means $margin]
        set added 0
        while {$added < $limit} {
            set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $name/$::clock_port] \
                -buffer_name clkdelay_${name} -net_name clkdelay_${name}]
            set buffer [[flow_block] findInst [get_full_name $cell]]
            set best {}
            foreach master $cells {
                $buffer swapMaster [$db findMaster $master]
                estimate_parasitics -placement
                set trial [top_balance_miss $name $means $margin]
                if {$best eq "" || $trial < [lindex $best 0]} {
                    set best [list $trial $master]
                }
            }
            lassign $best trial master
            if {$trial >= $miss} {
                set feed [[$buffer findITerm A] getNet]
                set fed  [[$buffer findITerm Y] getNet]
                set pin  [$inst findITerm $::clock_port]
                $pin disconnect
                $pin connect $feed
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $fed
                estimate_parasitics -placement
                break
            }
            $buffer swapMaster [$db findMaster $master]
            set_dont_touch $cell
            set miss $trial
            incr added
        }
        estimate_parasitics -placement
        set gaps {}
        dict for {corner mean} $means {
            lappend gaps [format "%.1f ps at %s" [top_gap $name $corner $mean] $corner]
        }
        puts [format "balance: %-9s %d delay buffers, registers %s from the top's mean" $name $added [join $gaps ", "]]
    }
}

proc top_balance_report {path} {
    set file [open $path w]
    puts $file [format "%-6s %-9s %10s %12s %12s %10s %8s" corner partition pin_ps insertion_ps registers_ps top_ps gap_ps]
    foreach corner {slow fast} {
        set mean [top_register_mean $corner]
        dict for {name entry} [top_partition_clocks $corner] {
            lassign $entry arrival insertion register
            puts $file [format "%-6s %-9s %10.1f %12.1f %12.1f %10.1f %8.1f" \
                $corner $name $arrival $insertion $register $mean [expr {$register - $mean}]]
        }
    }
    close $file
    puts [exec cat $path]
}
