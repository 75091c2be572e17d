# ==============================================================
# port_budgets.tcl   Partition port budgets read off the flat layout
# ==============================================================

# Sourced by flat_timing.tcl with BUDGETS set. For each partition pin
# group it reports what the top really takes of the cycle, against
# the mean clock arrival at the partition's registers, as the
# partitions' SDC counts its budgets: inputs by their arrival at the
# first cells inside, outputs by the time that the top needs behind
# the last cell inside.

set period [get_property [get_clocks fclk] period]
set budget_file [open $::env(BUDGETS) w]
puts $budget_file [format "# %s %s, period %.1f ps" $mode $corner $period]
puts $budget_file [format "%-10s %-8s %-4s %6s %10s %10s" partition group dir pins external_max external_min]

proc finite {value} {
    return [expr {![string match *INF* $value]}]
}

# --------------------------------------------------------------
# Partitions and their mean clock arrival
# --------------------------------------------------------------

set partitions {}
foreach cell [get_cells *] {
    if {[regexp {^(pair_slice|mesh_port_unit)} [get_property $cell ref_name]]} {
        lappend partitions [get_full_name $cell]
    }
}
if {[llength $partitions] == 0} {
    error "budgets: no partition instance in $top"
}

set arrivals [dict create]
foreach pin [all_registers -clock_pins -rise_clock fclk] {
    set name [get_full_name $pin]
    set time [get_property $pin arrival_max_rise]
    if {![finite $time]} {
        continue
    }
    set owner top
    foreach partition $partitions {
        if {[string match $partition/* $name]} {
            set owner $partition
        }
    }
    dict lappend arrivals $owner $time
}
puts "budgets: partitions $partitions"
foreach owner [dict keys $arrivals] {
    set times [lsort -real [dict get $arrivals $owner]]
    puts $budget_file [format "# %-9s registers %6d  arrival min %6.1f  mean %6.1f  max %6.1f ps" $owner [llength $times] \
        [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}

# --------------------------------------------------------------
# Pins by group
# --------------------------------------------------------------

foreach partition $partitions {
    if {![dict exists $arrivals $partition]} {
        error "budgets: no clocked register in $partition"
    }
    set times [dict get $arrivals $partition]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set groups [dict create]

    foreach pin [get_pins $partition/*] {
        set port [string range [get_full_name $pin] [string length $partition/] end]
        set direction [get_property $pin direction]
        regexp {^([a-z]+[0-9]?)} $port -> group
        if {$group in {fclk sclk}} {
            continue
        }
        set net [get_nets -quiet $partition/[regsub {\[} [regsub {\]} $port {\]}] {\[}]]
        if {$net eq ""} {
            continue
        }
        set external_max ""
        set external_min ""

        # Inputs: arrival at the cells inside, from the mean arrival
        if {$direction eq "input"} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set late  [get_property $load arrival_max_rise]
                set late  [expr {[finite $late] ? max($late, [get_property $load arrival_max_fall]) : $late}]
                set early [get_property $load arrival_min_rise]
                set early [expr {[finite $early] ? min($early, [get_property $load arrival_min_fall]) : $early}]
                if {[finite $late]} {
                    set value [expr {$late - $mean}]
                    set external_max [expr {$external_max eq "" ? $value : max($external_max, $value)}]
                }
                if {[finite $early]} {
                    set value [expr {$early - $mean}]
                    set external_min [expr {$external_min eq "" ? $value : min($external_min, $value)}]
                }
            }
        }

        # Outputs: the period, less what the worst path through the pin
        # leaves behind the last cell inside
        if {$direction eq "output"} {
            set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set late  [get_property $driver arrival_max_rise]
                set late  [expr {[finite $late] ? max($late, [get_property $driver arrival_max_fall]) : $late}]
                foreach end $ends {
                    set slack [expr {[$end slack] * 1e12}]
                    if {[finite $late]} {
                        set value [expr {$period + $mean - $late - $slack}]
                        set external_max [expr {$external_max eq "" ? $value : max($external_max, $value)}]
                    }
                }
            }
        }

        dict incr groups "$group $direction"
        set key "$group $direction"
        foreach {name value} [list max $external_max min $external_min] {
            if {$value eq ""} {
                continue
            }
            set field "$key $name"
            if {![dict exists $groups $field]} {
                dict set groups $field $value
            } elseif {$name eq "max"} {
                dict set groups $field [expr {max([dict get $groups $field], $value)}]
            } else {
                dict set groups $field [expr {min([dict get $groups $field], $value)}]
            }
        }
    }

    foreach key [lsort [dict keys $groups]] {
        if {[llength $key] != 2} {
            continue
        }
        lassign $key group direction
        set late  [expr {[dict exists $groups "$key max"] ? [format %.1f [dict get $groups "$key max"]] : "-"}]
        set early [expr {[dict exists $groups "$key min"] ? [format %.1f [dict get $groups "$key min"]] : "-"}]
        puts $budget_file [format "%-10s %-8s %-4s %6d %10s %10s" $partition $group \
            [string range $direction 0 2] [dict get $groups $key] $late $early]
    }
    puts $budget_file [format "# %s mean clock arrival %.1f ps over %d registers" $partition $mean [llength $times]]
}
close $budget_file
puts "budgets: written to $::env(BUDGETS)"
