# ==============================================================
# spares.tcl   Spare cells beside the logic that ECOs touch
# ==============================================================

# Spares sit in kits beside an anchor (spare_kits, the first grade), or
# spread over the whole core (spare_layout spread, the later grades).
if {[info exists spare_layout] && $spare_layout eq "spread"} {
    source $flow_dir/common/spares_spread.tcl
    return
}
if {$spare_kits == 0} {
    return
}

set block [flow_block]
set db    [ord::get_db]
set dbu   [flow_dbu]

# --------------------------------------------------------------
# Anchor
# --------------------------------------------------------------

# The spares sit at the centre of the anchor: the registers that
# drive the named ports through their buffers, or the named cells. Either stands for the
# logic that an ECO is expected to change.
proc spare_driver {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set inst NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

lassign $spare_anchor kind patterns
set anchors {}
foreach pattern $patterns {
    if {$kind eq "ports"} {
        foreach name [flow_ports $pattern] {
            set inst [spare_driver [[$block findBTerm $name] getNet]]
            if {$inst ne "NULL"} {
                lappend anchors $inst
            }
        }
    } else {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend anchors $inst
            }
        }
    }
}

set sum_x 0
set sum_y 0
set found 0
foreach inst $anchors {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr found
    }
}
if {$found == 0} {
    error "spares: nothing placed matches the anchor $spare_anchor"
}
set center_x [expr {$sum_x / $found}]
set center_y [expr {$sum_y / $found}]

# --------------------------------------------------------------
# Spare kits
# --------------------------------------------------------------

# Each kit holds one tie cell, whose output holds every spare input
# low. Gates are dont_touch. Flops are left free, because a
# dont_touch flop stops the clock tree builder.
set step [expr {round(2.0 * $dbu)}]
for {set kit 0} {$kit < $spare_kits} {incr kit} {
    set x [expr {$center_x + ($kit - ($spare_kits - 1) / 2.0) * 4 * $step}]
    set tie [odb::dbInst_create $block [$db findMaster $kit_tie_low] spare_${kit}_tie]
    set low [odb::dbNet_create $block spare_${kit}_low]
    [$tie findITerm L] connect $low
    $tie setLocation [expr {int($x)}] $center_y
    $tie setPlacementStatus PLACED
    set_dont_touch [get_cells [$tie getName]]

    set index 0
    foreach cell $spare_cells {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        set spare  [odb::dbInst_create $block $master spare_${kit}_${index}_$cell]
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $spare setLocation [expr {int($x + ($index % 3) * $step)}] [expr {$center_y + ($index / 3 - 1) * $step}]
        $spare setPlacementStatus PLACED
        if {![$master isSequential]} {
            set_dont_touch [get_cells [$spare getName]]
        }
        incr index
    }
}
global_connect
puts [format "spares: %d kits of %d cells at (%.1f, %.1f)" $spare_kits [llength $spare_cells] [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
