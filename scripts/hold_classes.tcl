# ==============================================================
# hold_classes.tcl   Hold buffers of a layout by path class
# ==============================================================

set root  [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)

source $root/flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_sram_lef
foreach dir [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : {}}] {
    read_lef $dir/[file tail [file dirname $dir]].lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]

# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------

# Hold repair strings its buffers in chains. Each chain is classed by
# the net that feeds its first buffer and by the pins its last buffer
# drives, so a chain counts once with all of its buffers.
proc hold_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match $::pattern [$inst getName]]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Source of a chain: an input port, a register, an SRAM or logic
proc source_class {net} {
    if {[llength [$net getBTerms]] > 0} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return none
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master isSequential]} {
        return register
    }
    if {[regexp {^(BUF|INV)} [$master getName]]} {
        set net [input_net $driver]
        if {$net ne "NULL"} {
            return [source_class $net]
        }
    }
    return logic
}

# Sink of a chain: the pins that the last buffers reach
proc sink_classes {net {depth 0}} {
    set classes {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend classes port
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[hold_buffer $inst]} {
            lappend classes {*}[sink_classes [output_net $inst] [expr {$depth + 1}]]
        } elseif {[$master isBlock]} {
            lappend classes macro
        } elseif {[$master isSequential] && $pin eq "SI"} {
            lappend classes scan
        } elseif {[$master isSequential]} {
            lappend classes register
        } elseif {[regexp {^(BUF|INV)} [$master getName]] && $depth < 8} {
            lappend classes {*}[sink_classes [output_net $inst] [expr {$depth + 1}]]
        } else {
            lappend classes logic
        }
    }
    return [lsort -unique $classes]
}

# --------------------------------------------------------------
# Count
# --------------------------------------------------------------

set buffers 0
set counts [dict create]
set chains [dict create]
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    incr buffers
    set in [input_net $inst]
    if {[hold_buffer [net_driver $in]]} {
        continue
    }

    # First buffer of a chain: walk it and class it
    set length 0
    set frontier [list $inst]
    while {[llength $frontier] > 0} {
        set next {}
        foreach member $frontier {
            incr length
            foreach iterm [[output_net $member] getITerms] {
                set load [$iterm getInst]
                if {![$iterm isOutputSignal] && [hold_buffer $load]} {
                    lappend next $load
                }
            }
        }
        set frontier $next
    }
    set class "[source_class $in] -> [join [sink_classes [output_net $inst]] +]"
    dict incr counts $class $length
    dict incr chains $class
}

puts [format "hold_classes: %s %d hold buffers" $level $buffers]
puts [format "%-40s %8s %8s" class buffers chains]
foreach class [lsort [dict keys $counts]] {
    puts [format "%-40s %8d %8d" $class [dict get $counts $class] [dict get $chains $class]]
}
if {$buffers == 0} {
    puts "hold_classes: no cell matches $pattern"
    exit 1
}
