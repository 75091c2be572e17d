# ==============================================================
# targets.tcl   Area, threshold mix, channels and clock arrival
# ==============================================================

set root   [file normalize [file dirname [info script]]/..]
set level  $::env(LEVEL)
set corner $::env(CORNER)

source $root/flow/common/kit.tcl
set_thread_count 2

# --------------------------------------------------------------
# Layout and timing views
# --------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_sram_lef
foreach dir $::env(PARTITION_VIEWS) {
    read_lef $dir/[file tail [file dirname $dir]].lef
}
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
foreach dir $::env(PARTITION_VIEWS) {
    read_liberty $dir/[file tail [file dirname $dir]].$corner.lib
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Taps, row ends, fillers and decaps carry no logic and are left out
# of the cell counts.
proc logic_cell {master} {
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return 0
    }
    expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# --------------------------------------------------------------
# Utilization and threshold mix
# --------------------------------------------------------------

if {$corner eq "slow"} {
    set cell_area  0.0
    set block_area 0.0
    set counts     [dict create R 0 L 0 SL 0]
    set blocks     {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set block_area [expr {$block_area + [area_um2 $master]}]
            lappend blocks $inst
            continue
        }
        if {![logic_cell $master]} {
            continue
        }
        set cell_area [expr {$cell_area + [area_um2 $master]}]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            error "targets: no threshold flavour in [$master getName]"
        }
        dict incr counts $flavour
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    # A partition counts its SRAMs with its cells. The top counts its
    # own cells against the area that the partitions leave.
    set hardened $::env(HARDENED)
    if {$hardened} {
        set utilization [expr {100.0 * $cell_area / ($core_area - $block_area)}]
    } else {
        set utilization [expr {100.0 * ($cell_area + $block_area) / $core_area}]
    }
    puts [format "target: utilization %.1f" $utilization]
    dict for {flavour count} $counts {
        puts "target: cells $flavour $count"
    }

    # --------------------------------------------------------------
    # Channels between partitions
    # --------------------------------------------------------------

    # Each pair of partitions that face each other across a gap, with
    # no third partition between them, makes one channel. The column
    # between the slices and the mesh port unit holds the top's logic.
    if {$hardened} {
        set boxes {}
        foreach inst $blocks {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [[$inst getMaster] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach first $boxes {
            lassign $first name_a master_a ax0 ay0 ax1 ay1
            foreach second $boxes {
                lassign $second name_b master_b bx0 by0 bx1 by1
                set gap ""
                if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                    set gap [expr {$bx0 - $ax1}]
                    set span [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
                } elseif {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
                    set gap [expr {$by0 - $ay1}]
                    set span [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
                }
                if {$gap eq ""} {
                    continue
                }
                lassign $span sx0 sy0 sx1 sy1
                set between 0
                foreach third $boxes {
                    lassign $third name_c master_c cx0 cy0 cx1 cy1
                    if {$name_c ni [list $name_a $name_b] && $cx0 < $sx1 && $sx0 < $cx1 && $cy0 < $sy1 && $sy0 < $cy1} {
                        set between 1
                    }
                }
                if {$between} {
                    continue
                }
                set kind [expr {[lsort [list $master_a $master_b]] eq {mesh_port_unit pair_slice} ? "spine" : "plain"}]
                puts [format "target: channel %s %s %s %.3f" $name_a $name_b $kind [expr {double($gap) / $dbu}]]
            }
        }
    }
}

# --------------------------------------------------------------
# Clock arrival at the registers
# --------------------------------------------------------------

foreach {path spef} $::env(SPEFS) {
    if {![file exists $spef]} {
        error "targets: no parasitics file $spef"
    }
    read_spef $spef
}
puts "target: parasitics $::env(PARASITICS)"

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Each arrival is taken midway between early and late, as the port
# budgets count it. Clock gates are no sinks of the tree, and neither
# are the partitions' and SRAMs' clock pins, which their own trees or
# their place on the leaves clock ahead of the registers by design.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match ICG* $master] || $master in $macro_masters} {
            continue
        }
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "targets: no rising arrival of $name at [get_full_name $pin]"
        }
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {[llength $arrivals] == 0} {
        puts "target: clock $name $corner 0"
        continue
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "target: clock %s %s %d %.1f %.1f %.1f" $name $corner [llength $arrivals] \
        [lindex $sorted 0] [lindex $sorted end] $mean]
}
puts "target: done"
