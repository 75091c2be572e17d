# ==============================================================
# cts.tcl   Clock tree and post-tree timing repair
# ==============================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/corners.tcl
flow_read_corners
read_db $build_dir/place.odb
flow_constraints
set_wire_rc -clock -layer $clock_wire_layer

# --------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off
# now and joined to the register tree once it stands.
set block [flow_block]
set sram_clocks {}
foreach sram [flow_macros $sram_master] {
    foreach pin $sram_clock_pins {
        [$sram findITerm $pin] disconnect
        dict lappend sram_clocks [$sram getName] $pin
    }
}

# --------------------------------------------------------------
# Tree
# --------------------------------------------------------------

clock_tree_synthesis \
    -root_buf      $cts_root_buffer \
    -buf_list      $cts_buffers \
    -max_sink_slew $cts_sink_slew \
    -max_skew      $cts_max_skew \
    -apply_ndr     none

# --------------------------------------------------------------
# SRAM clock pins onto the register tree
# --------------------------------------------------------------

# Each SRAM clock pin loads 25 fF, as much as fifty register pins, so
# a leaf net that took the SRAM on would run late. Each SRAM gets a
# buffer of its own instead, fed from the net that feeds the nearest
# leaf buffer, so that it sits on the same level as the leaves.
proc leaf_is_free {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^SDFH|^DFF} [$master getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]] || ![leaf_is_free $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set box    [$driver getBBox]
            dict set leaves [$net getName] [list [[$driver findITerm A] getNet] [$box xCenter] [$box yCenter]]
        }
    }
}

set db     [ord::get_db]
set dbu    [flow_dbu]
set buffer [$db findMaster $sram_clock_buffer]
set index  0
dict for {name pins} $sram_clocks {
    set sram [$block findInst $name]
    set box  [[$sram findITerm [lindex $sram_clock_pins 0]] getBBox]
    set x    [$box xCenter]
    set y    [$box yCenter]
    set best {}
    dict for {leaf entry} $leaves {
        lassign $entry feed leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $feed $leaf]
        }
    }
    if {$best eq ""} {
        error "cts: no free leaf of the register tree for $name"
    }
    lassign $best distance feed leaf
    set driver [odb::dbInst_create $block $buffer clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$driver findITerm A] connect $feed
    [$driver findITerm Y] connect $net
    foreach pin $pins {
        [$sram findITerm $pin] connect $net
    }
    $driver setLocation [expr {$x - round($sram_clock_offset * $dbu)}] [expr {$y - $y % round($kit_row_height * $dbu)}]
    $driver setPlacementStatus PLACED
    puts [format "cts: %s clocked by clkbuf_sram_%d from %s, beside leaf %s %.1f um away" \
        $name $index [$feed getName] $leaf [expr {double($distance) / $dbu}]]
    incr index
}
global_connect
detailed_placement

# --------------------------------------------------------------
# Port register gates
# --------------------------------------------------------------

# The clock gates of the registers that drive output ports sit on
# leaves of the tree, and their own buffer levels put those registers
# behind the mean arrival, which every output budget counts from. The
# gates named in cts_port_gates take the stronger cell cts_port_gate,
# which brings their registers to about the mean.
if {[info exists cts_port_gates] && [llength $cts_port_gates]} {
    set strong [$db findMaster $cts_port_gate]
    set sized 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pattern $cts_port_gates {
            if {[string match $pattern [$inst getName]]} {
                $inst swapMaster $strong
                incr sized
                break
            }
        }
    }
    if {$sized == 0} {
        error "cts: cts_port_gates $cts_port_gates names no clock gate"
    }
    detailed_placement
    puts "cts: $sized port register gates take $cts_port_gate"
}

# --------------------------------------------------------------
# Post-tree repair
# --------------------------------------------------------------

# Port budgets now count from the mean arrival, so the SDC is read
# again before any repair.
estimate_parasitics -placement
flow_built_constraints
set clock_report [open $build_dir/reports/cts.clock.txt w]
flow_clock_table $clock_report tree

repair_design
repair_timing -setup -setup_margin $setup_margin_cts
flow_repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
flow_clock_table $clock_report repaired
close $clock_report
puts [exec cat $build_dir/reports/cts.clock.txt]
report_clock_skew -digits 1 > $build_dir/reports/cts.skew.rpt

flow_summary cts
source $flow_dir/common/guards.tcl
flow_save cts 1
