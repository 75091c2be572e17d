# ==============================================================
# spares_spread.tcl   Spare cells spread over the core
# ==============================================================

# Gate kits and spare scan flops stand on two staggered grids over the
# core, off the macros and their channels, so that a later metal-only
# change finds a spare near any part of the logic. Each gate kit and
# each flop has a tie cell of its own, whose output holds every input
# low, the flop's clock and scan pins too. Gates are dont_touch; flops
# are left free, because a dont_touch flop stops the clock tree
# builder. Settings: spare_gate_kit (cell names without the library
# suffix), spare_gate_kits, spare_flop and spare_flops.

set block [flow_block]
set db    [ord::get_db]
set dbu   [flow_dbu]
set core  [$block getCoreArea]
set row   [expr {round($kit_row_height * $dbu)}]
set step  [expr {round(2.0 * $dbu)}]

# Macros with a margin that keeps spares out of the SRAM pin channels
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round(8.0 * $dbu)}]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

proc spare_blocked {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Grid points of count sites over the core, shifted by a fraction of a
# cell; a point on a macro moves along its row to the nearest free x.
proc spare_points {count shift} {
    set core $::core
    set w [expr {double([$core dx])}]
    set h [expr {double([$core dy])}]
    set cols [expr {max(1, int(ceil(sqrt($count * $w / $h))))}]
    set rows [expr {int(ceil(double($count) / $cols))}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        set col [expr {$i % $cols}]
        set line [expr {$i / $cols}]
        set x [expr {[$core xMin] + int(($col + 0.5 + $shift) * $w / $cols)}]
        set y [expr {[$core yMin] + int(($line + 0.5 + $shift) * $h / $rows)}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $::row) * $::row}]
        set found 0
        for {set d 0} {$d < [$core dx]} {incr d $::step} {
            foreach cand [list [expr {$x + $d}] [expr {$x - $d}]] {
                if {$cand > [$core xMin] + 4 * $::step && $cand < [$core xMax] - 6 * $::step && ![spare_blocked $cand $y]} {
                    set x $cand
                    set found 1
                    break
                }
            }
            if {$found} break
        }
        if {!$found} {
            error "spares: no free place in row y=[expr {double($y) / $::dbu}]"
        }
        lappend points [list $x $y]
    }
    return $points
}

proc spare_tie {name x y} {
    set tie [odb::dbInst_create $::block [$::db findMaster $::kit_tie_low] ${name}_tie]
    set low [odb::dbNet_create $::block ${name}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set_dont_touch [get_cells [$tie getName]]
    return $low
}

proc spare_cell {name cell low x y} {
    set master [$::db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "spares: no cell ${cell}_ASAP7_75t_R"
    }
    set spare [odb::dbInst_create $::block $master $name]
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $low
        }
    }
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    if {![$master isSequential]} {
        set_dont_touch [get_cells $name]
    }
}

# Gate kits: the tie, then the kit's gates in rows of four beside it
set kit 0
foreach point [spare_points $spare_gate_kits 0.0] {
    lassign $point x y
    set low [spare_tie spare_$kit $x $y]
    set index 0
    foreach cell $spare_gate_kit {
        set gx [expr {$x + (1 + $index % 4) * $step}]
        set gy [expr {$y + ($index / 4) * $row}]
        spare_cell spare_${kit}_${index}_$cell $cell $low $gx $gy
        incr index
    }
    incr kit
}

# Spare scan flops on a grid shifted by half a cell
set flop 0
foreach point [spare_points $spare_flops 0.5] {
    lassign $point x y
    set x [expr {min($x, [$core xMax] - 6 * $step)}]
    set y [expr {min($y, [$core yMax] - 2 * $row)}]
    set low [spare_tie spare_f$flop $x $y]
    spare_cell spare_f${flop}_$spare_flop $spare_flop $low [expr {$x + $step}] $y
    incr flop
}

global_connect
puts [format "spares: %d gate kits of %d cells and %d flops spread over the core" \
    $spare_gate_kits [llength $spare_gate_kit] $spare_flops]
