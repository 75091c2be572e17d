# ==============================================================
# eco.tcl   Functional patch, legalization and incremental route
# ==============================================================

set eco_changed  [dict create]
set eco_removed  {}
set eco_dead     {}
set eco_touched  [dict create]
set eco_log      {}
set eco_ties     [dict create]
set eco_register_clocks [dict create]

proc eco_note {text} {
    lappend ::eco_log $text
    puts "eco: $text"
}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_signal_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# --------------------------------------------------------------
# Base
# --------------------------------------------------------------

proc eco_open_base {} {
    set ::eco_base $::env(ECO_BASE)
    flow_read_corners
    read_db $::eco_base/final/$::design.odb

    # As at the base's finish: parasitics ahead of the constraints, so
    # that the port budgets count from extracted clock arrivals, and
    # again after them
    read_spef $::eco_base/final/$::design.spef
    flow_built_constraints
    read_spef $::eco_base/final/$::design.spef
    set ::eco_block [flow_block]
    set ::eco_base_places [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set ::eco_base_places [$inst getName] [$inst getLocation]
    }
    eco_note "base $::eco_base/final/$::design.odb, [llength [$::eco_block getInsts]] instances"
}

# Base cells that the patch does not name and that left their place
proc eco_moved_base {} {
    set moved {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_changed $name] || ![dict exists $::eco_base_places $name]
                || [[$inst getMaster] getType] in {CORE_SPACER}} {
            continue
        }
        if {[$inst getLocation] ne [dict get $::eco_base_places $name]} {
            lappend moved $name
        }
    }
    foreach name $moved {
        eco_note "base cell $name moved"
    }
    return [llength $moved]
}

# Cells that count for the level: no taps, fill or macros
proc eco_cell_count {} {
    set cells 0
    foreach inst [$::eco_block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER BLOCK}} {
            incr cells
        }
    }
    return $cells
}

# --------------------------------------------------------------
# Nets of the patch
# --------------------------------------------------------------

# Constants take the tie-low net of the nearest spare kit, or a new
# tie cell beside the pin where no kit is left.
proc eco_constant {value place} {
    set block $::eco_block
    if {$value == 0} {
        set best ""
        foreach inst [$block getInsts] {
            if {[string match spare_*_tie [$inst getName]]} {
                set distance [eco_distance [eco_center $inst] $place]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [[$inst findITerm L] getNet]]
                }
            }
        }
        if {$best ne ""} {
            return [lindex $best 1]
        }
    }
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : $::kit_tie_low}]
    set pin    [expr {$value ? "H" : "L"}]
    set name   eco_tie_[dict size $::eco_ties]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $pin] connect $net
    $tie setLocation {*}$place
    $tie setPlacementStatus PLACED
    dict set ::eco_ties $name 1
    dict set ::eco_changed $name new
    return $net
}

proc eco_net {name place} {
    if {[regexp {^const:([01])$} $name -> value]} {
        return [eco_constant $value $place]
    }
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        error "eco: the patch names net $name, which the base does not hold"
    }
    return $net
}

# A patch cell goes near the base cells on its nets, or else near the
# registers that the patch feeds.
proc eco_place_of {connections fallback} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin name} $connections {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL" || [string match eco_* $name]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [eco_center [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        return $fallback
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# --------------------------------------------------------------
# Spares
# --------------------------------------------------------------

# A spare is free while its output drives nothing.
proc eco_free_spares {pattern} {
    set spares {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match spare_*_tie $name] || ![string match $pattern $name]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            lappend spares $inst
        }
    }
    return $spares
}

proc eco_nearest {insts place} {
    set best ""
    foreach inst $insts {
        set distance [eco_distance [eco_center $inst] $place]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return $best
}

# Spare inputs leave their kit's tie net before they are wired anew.
proc eco_free_inputs {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            eco_touch [$iterm getNet]
            $iterm disconnect
        }
    }
}

proc eco_connect {inst connections place} {
    foreach {pin name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [[$inst getMaster] getName] has no pin $pin"
        }
        set net [eco_net $name $place]
        if {[$iterm getNet] ne "NULL"} {
            eco_touch [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
        eco_touch $net
    }
}

# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------

proc eco_apply {patch_file} {
    set block $::eco_block
    set db    [ord::get_db]
    set dbu   [flow_dbu]
    source $patch_file

    foreach name $eco_nets {
        odb::dbNet_create $block $name
    }

    # Fallback place: the registers whose next state changes
    set sum_x 0
    set sum_y 0
    foreach entry $eco_endpoints {
        lassign [eco_center [$block findInst [lindex $entry 0]]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {max(1, [llength $eco_endpoints])}]
    set center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

    # New registers on spare flops, nearest pairs first
    eco_place_registers $eco_registers $eco_cells $center

    # Gates on pin-compatible spares within reach, else new cells
    set reach [expr {round($::eco_spare_reach * $dbu)}]
    foreach entry $eco_cells {
        lassign $entry name master_name connections
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no cell $master_name in the kit"
        }
        set place [eco_place_of $connections $center]
        set pins  [eco_signal_pins $master]
        set fits  {}
        foreach spare [eco_free_spares *] {
            if {[eco_signal_pins [$spare getMaster]] eq $pins && ![[$spare getMaster] isSequential]} {
                lappend fits $spare
            }
        }
        set best [eco_nearest $fits $place]
        if {$best ne "" && [lindex $best 0] <= $reach} {
            set inst [lindex $best 1]
            $inst setDoNotTouch 0
            eco_free_inputs $inst
            set from [[$inst getMaster] getName]
            if {$from ne $master_name && ![$inst swapMaster $master]} {
                error "eco: spare [$inst getName] would not take $master_name"
            }
            dict set ::eco_changed [$inst getName] spare
            eco_note "spare [$inst getName] $from -> $master_name"
        } else {
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            dict set ::eco_changed $name new
        }
        eco_connect $inst $connections $place
    }

    # Registers whose next state changed take the new cones
    set released {}
    foreach entry $eco_endpoints {
        lassign $entry inst_name pin name
        set iterm [[$block findInst $inst_name] findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            eco_touch $old
            lappend released $old
            $iterm disconnect
        }
        set net [eco_net $name $center]
        $iterm connect $net
        eco_touch $net
    }
    set dead [eco_sweep $released $::eco_remove_dead]
    global_connect

    set spares 0
    set added 0
    dict for {name kind} $::eco_changed {
        if {$kind eq "new"} { incr added } else { incr spares }
    }
    eco_note [format "patch: %d endpoints, %d registers, %d gates; %d spares used, %d cells added, %d dead, %d removed" \
        [llength $eco_endpoints] [llength $eco_registers] [llength $eco_cells] $spares $added $dead [llength $::eco_removed]]
}

# New flops take spare flops, the nearest pair of register and spare
# first. A register is placed by the base nets of the patch gates on
# its data and output nets. One that finds no spare within reach gets
# a new cell of its synthesized master.
proc eco_place_registers {registers cells center} {
    set reach [expr {round($::eco_spare_reach * [flow_dbu])}]
    set gates [dict create]
    foreach entry $cells {
        foreach {pin net} [lindex $entry 2] {
            dict lappend gates $net {*}[lindex $entry 2]
        }
    }
    set targets [dict create]
    foreach entry $registers {
        lassign $entry name master connections
        set near {}
        foreach {pin net} $connections {
            if {[dict exists $gates $net]} {
                lappend near {*}[dict get $gates $net]
            }
        }
        dict set targets $name [eco_place_of $near $center]
    }

    set spares [eco_free_spares *SDFH*]
    set pairs {}
    dict for {name place} $targets {
        foreach spare $spares {
            set distance [eco_distance [eco_center $spare] $place]
            if {$distance <= $reach} {
                lappend pairs [list $distance $name $spare]
            }
        }
    }
    set hosts [dict create]
    set taken [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance name spare
        if {![dict exists $hosts $name] && ![dict exists $taken $spare]} {
            dict set hosts $name $spare
            dict set taken $spare 1
        }
    }

    foreach entry $registers {
        lassign $entry name master connections
        set host [expr {[dict exists $hosts $name] ? [dict get $hosts $name] : ""}]
        eco_register $name $master $connections $host [dict get $targets $name]
    }
}

# A spare flop already on a clock tree leaf keeps it. Otherwise its
# clock pin joins the leaf net of the nearest register of the same
# clock, an added sink that the frozen clock tree must allow for.
# With eco_scan_twins set, a new flop takes the scan twin of its
# synthesized master, so that eco_scan_insert can chain it.
proc eco_register {name master_name connections host place} {
    set block $::eco_block
    if {[info exists ::eco_scan_twins] && $::eco_scan_twins} {
        regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} master_name
    }
    if {$host ne ""} {
        set inst $host
        set from [$inst getName]
        $inst setDoNotTouch 0
        $inst rename $name
        dict set ::eco_changed $name register
    } else {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        set from "a new $master_name"
        dict set ::eco_changed $name new
    }

    set clock_port ""
    set wiring {}
    foreach {pin net} $connections {
        if {[string match clock:* $net]} {
            set clock_port [string range $net 6 end]
        } elseif {$pin eq "QN" || $pin eq "D"} {
            lappend wiring $pin $net
        } else {
            error "eco: register $name has pin $pin, which a spare flop cannot take"
        }
    }
    eco_connect $inst $wiring $place
    dict set ::eco_register_clocks $name $clock_port

    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [string match spare_* [$clock getName]]} {
        set leaf [eco_clock_leaf $clock_port [eco_center $inst]]
        if {$clock ne "NULL"} {
            [$inst findITerm CLK] disconnect
        }
        [$inst findITerm CLK] connect $leaf
        eco_touch $leaf
        eco_note "register $name on $from, clock from leaf [$leaf getName] (added sink)"
    } else {
        eco_note "register $name on $from, clock leaf [$clock getName] kept"
    }
}

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

# Each register of the patch goes into the chain of its clock ahead of
# the nearest chained flop: it takes that flop's SI net and scan
# enable, and its QN drives that flop's SI. The base chains run on QN,
# so the chain gains one flop and one inversion, as the chain trace
# counts them. A spare's SI and SE leave their kit's tie net first.
proc eco_scan_insert {} {
    set block $::eco_block
    set count 0
    dict for {name port} $::eco_register_clocks {
        set inst [$block findInst $name]
        set scan_in [$inst findITerm SI]
        set enable  [$inst findITerm SE]
        if {$scan_in eq "NULL" || $enable eq "NULL"} {
            error "eco: register $name ([[$inst getMaster] getName]) has no scan pins"
        }
        set next [eco_chain_neighbour $port [eco_center $inst]]
        set link [[$next findITerm SI] getNet]
        set enable_net [[$next findITerm SE] getNet]

        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block eco_scan_link_[$inst getId]]
            [$inst findITerm QN] connect $output
        }
        foreach iterm [list $scan_in $enable] {
            if {[$iterm getNet] ne "NULL"} {
                eco_touch [$iterm getNet]
                $iterm disconnect
            }
        }
        $scan_in connect $link
        $enable connect $enable_net
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $output
        foreach net [list $link $enable_net $output] {
            eco_touch $net
        }
        eco_note "scan: $name joins the $port chain ahead of [$next getName], SI from [$link getName]"
        incr count
    }
    return $count
}

# The nearest base scan flop of the clock whose SI is on a chain, not
# on a spare kit's tie
proc eco_chain_neighbour {port place} {
    set best ""
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]
                || [dict exists $::eco_register_clocks $name]} {
            continue
        }
        set scan_in [$inst findITerm SI]
        set enable  [$inst findITerm SE]
        if {[$scan_in getNet] eq "NULL" || [$enable getNet] eq "NULL"
                || [string match spare_* [[$scan_in getNet] getName]]} {
            continue
        }
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq "" || [lsearch -exact [lmap clk [get_property $pin clocks] {get_name $clk}] $port] < 0} {
            continue
        }
        set distance [eco_distance [eco_center $inst] $place]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "eco: no scan chain on clock $port"
    }
    return [lindex $best 1]
}

proc eco_clock_leaf {port place} {
    set best ""
    foreach inst [$::eco_block getInsts] {
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {$pin eq "" || [lsearch -exact [lmap clk [get_property $pin clocks] {get_name $clk}] $port] < 0} {
            continue
        }
        set distance [eco_distance [eco_center $inst] $place]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$clock getNet]]
        }
    }
    if {$best eq ""} {
        error "eco: no register on clock $port to share a leaf with"
    }
    return [lindex $best 1]
}

# Gates left driving nothing, back to the registers and ports. With
# remove set they go, else they stay in place as they are, still
# wired at their inputs, and are only counted.
proc eco_sweep {nets remove} {
    set dead [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]]} {
                continue
            }
            set driver NULL
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {![dict exists $dead [[$iterm getInst] getName]]} {
                    incr loads
                }
            }
            if {$loads || $driver eq "NULL" || [dict exists $dead [$driver getName]]} {
                continue
            }
            set master [$driver getMaster]
            if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]
                    || [dict exists $::eco_changed [$driver getName]]} {
                continue
            }
            set live 0
            foreach iterm [$driver getITerms] {
                set output [$iterm getNet]
                if {[$iterm isOutputSignal] && $output ne "NULL" && $output ne $net} {
                    foreach load [$output getITerms] {
                        if {[$load isInputSignal] && ![dict exists $dead [[$load getInst] getName]]} {
                            set live 1
                        }
                    }
                }
            }
            if {$live} {
                continue
            }
            dict set dead [$driver getName] 1
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets [lsort -unique $next]
    }
    if {$remove} {
        dict for {name _} $dead {
            set inst [$::eco_block findInst $name]
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    eco_touch [$iterm getNet]
                    if {[$iterm isOutputSignal]} {
                        lappend outputs [$iterm getNet]
                    }
                }
            }
            lappend ::eco_removed $name
            odb::dbInst_destroy $inst
            foreach net $outputs {
                dict unset ::eco_touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
    } else {
        set ::eco_dead [dict keys $dead]
    }
    return [dict size $dead]
}

# --------------------------------------------------------------
# Placement of new cells
# --------------------------------------------------------------

# New cells start on the mean of their drivers. A few rounds then move
# each onto the mean of every cell that it shares a net with, which
# pulls a chain of new cells together between its ends. Nets of more
# than a few pins are left out, since they would drag everything to
# their middle.
proc eco_spread {rounds} {
    set movable {}
    dict for {name kind} $::eco_changed {
        if {$kind eq "new"} {
            lappend movable [$::eco_block findInst $name]
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $movable {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lassign [eco_center [$other getInst]] x y
                        incr sum_x $x
                        incr sum_y $y
                        incr count
                    }
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            }
        }
    }
}

# --------------------------------------------------------------
# Timing repair of the patch
# --------------------------------------------------------------

# The patch comes from synthesis unsized, and the base flow's repairs
# never saw it. Every base cell, and every net that the patch does not
# touch, is held by dont_touch while repair sizes and buffers the
# patch, so that no base path is repaired here, and gets its own flag
# back after.
proc eco_repair {setup_margin hold_margin} {
    # Held cells are locked as well, so that no legalizing step of
    # repair can shift them
    set held {}
    set locked {}
    foreach inst [$::eco_block getInsts] {
        if {![dict exists $::eco_changed [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {![dict exists $::eco_changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set held_nets {}
    foreach net [$::eco_block getNets] {
        if {![dict exists $::eco_touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set before [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    if {[llength [info commands flow_repair_hold]]} {
        flow_repair_hold $hold_margin
    } else {
        repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    }

    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set buffers 0
    set resized 0
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set ::eco_changed $name new
            incr buffers
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    eco_note [format "repair: %d cells added, %d resized, setup %.1f ps, hold %.1f ps by placement estimates" \
        $buffers $resized [worst_slack -max] [worst_slack -min]]
}

# --------------------------------------------------------------
# Legalization
# --------------------------------------------------------------

# Only the patch's cells may move: every other placed cell is locked
# for the legalizer and set back to PLACED after it.
proc eco_legalize {} {
    set dbu [flow_dbu]
    set start [dict create]
    set locked {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_changed $name]} {
            dict set start $name [$inst getLocation]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set moved 0
    set longest 0.0
    dict for {name location} $start {
        set inst [$::eco_block findInst $name]
        set now  [$inst getLocation]
        set distance [expr {double(abs([lindex $now 0] - [lindex $location 0]) + abs([lindex $now 1] - [lindex $location 1])) / $dbu}]
        if {$distance > 0} {
            incr moved
            set longest [expr {max($longest, $distance)}]
        }
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
    }
    eco_note [format "legalized %d cells, %d moved, longest %.2f um" [dict size $start] $moved $longest]
}

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

# The wires of every net whose pins changed or moved are taken out,
# so that the incremental global route and the router redo them.
proc eco_release_wires {} {
    set count 0
    dict for {name _} $::eco_touched {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    eco_note "wires taken out on $count of [dict size $::eco_touched] touched nets"
    return $count
}

proc eco_detailed_route {report} {
    detailed_route \
        -output_drc      $report \
        -droute_end_iter 64 \
        -verbose         1
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# --------------------------------------------------------------
# Record
# --------------------------------------------------------------

proc eco_write_log {file} {
    set out [open $file w]
    foreach line $::eco_log {
        puts $out $line
    }
    puts $out "removed cells:"
    foreach name $::eco_removed {
        puts $out "  $name"
    }
    puts $out "dead cells left in place:"
    foreach name $::eco_dead {
        puts $out "  $name"
    }
    puts $out "changed cells:"
    dict for {name kind} $::eco_changed {
        puts $out [format "  %-10s %s" $kind $name]
    }
    puts $out "touched nets: [dict size $::eco_touched]"
    close $out
}
