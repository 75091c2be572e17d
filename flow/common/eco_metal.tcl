# ==============================================================
# eco_metal.tcl   Metal-only patch on the spare cells
# ==============================================================

# A metal-only patch adds, removes, moves and resizes nothing. Each
# patch gate takes a free spare of exactly its cell, each patch
# register a spare scan flop, and only nets change. Procs of eco.tcl
# are used for the record, the nets and the scan chains.

set eco_hosts    [dict create]
set eco_anchors  [dict create]

proc eco_metal_snapshot {} {
    set cells [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set cells [$inst getId] [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Places of the base cells on a patch net: the driver of a base net,
# or the cell whose pin the patch takes over
proc eco_metal_anchor {net} {
    if {[dict exists $::eco_anchors $net]} {
        return [dict get $::eco_anchors $net]
    }
    set found {}
    set base [$::eco_block findNet $net]
    if {$base ne "NULL" && ![string match eco_* $net]} {
        foreach iterm [$base getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found [eco_center [$iterm getInst]]
            }
        }
    }
    dict set ::eco_anchors $net $found
    return $found
}

proc eco_metal_mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# --------------------------------------------------------------
# Places of the patch cells
# --------------------------------------------------------------

# Each patch cell is drawn toward the base cells on its nets, which
# weigh eco_anchor_weight times a patch cell, for a few rounds. Then
# the cells take spares one at a time, the most critical first, each
# the nearest free spare of its own cell to its place among the spares
# already taken. A cell's criticality is the time left after the
# latest base net that it reads arrives (eco_required_ps less that
# arrival at the slow corner), or the slack of a base pin that it
# drives, or a neighbour's plus eco_hop_ps for each patch cell between,
# so the logic behind the decision stage gets the nearest kits.
set eco_anchor_weight 4
set eco_hop_ps        40

proc eco_metal_slack {net} {
    set worst 1e9
    set base [$::eco_block findNet $net]
    if {$base eq "NULL" || [string match eco_* $net]} {
        return $worst
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"] {
        set arrival [get_property $pin arrival_max]
        if {$arrival ne ""} {
            set worst [expr {min($worst, $::eco_required_ps - $arrival)}]
        }
    }
    return $worst
}

proc eco_metal_assign {cells registers endpoints} {
    set members [dict create]
    set nets_of [dict create]
    set kinds [dict create]
    foreach entry [concat $cells $registers] {
        lassign $entry name master connections
        dict set kinds $name [expr {[lsearch -exact $registers $entry] >= 0 ? "register" : $master}]
        dict set nets_of $name {}
        foreach {pin net} $connections {
            if {![string match clock:* $net]} {
                dict lappend members $net $name
                dict lappend nets_of $name $net
            }
        }
    }
    set fixed [dict create]
    foreach entry $endpoints {
        lassign $entry inst_name pin net
        dict lappend fixed $net [eco_center [$::eco_block findInst $inst_name]]
    }

    # Base places on each cell's nets
    set anchors [dict create]
    dict for {name nets} $nets_of {
        set points {}
        foreach net $nets {
            lappend points {*}[eco_metal_anchor $net]
            if {[dict exists $fixed $net]} {
                lappend points {*}[dict get $fixed $net]
            }
        }
        dict set anchors $name $points
    }

    # Criticality: base slack on the cell's nets, spread over the patch
    set level [dict create]
    dict for {name nets} $nets_of {
        set worst 1e9
        foreach net $nets {
            set worst [expr {min($worst, [eco_metal_slack $net])}]
        }
        foreach entry $endpoints {
            lassign $entry inst_name pin net
            if {[lsearch -exact $nets $net] >= 0} {
                set slack [get_property [get_pins $inst_name/$pin] slack_max]
                if {$slack ne ""} {
                    set worst [expr {min($worst, $slack)}]
                }
            }
        }
        dict set level $name $worst
    }
    for {set round 0} {$round < 10} {incr round} {
        dict for {name nets} $nets_of {
            foreach net $nets {
                foreach other [dict get $members $net] {
                    set spread [expr {[dict get $level $other] + $::eco_hop_ps}]
                    if {$spread < [dict get $level $name]} {
                        dict set level $name $spread
                    }
                }
            }
        }
    }

    set place [dict create]
    for {set round 0} {$round < 20} {incr round} {
        set next [dict create]
        dict for {name kind} $kinds {
            set points [eco_metal_pull $name $anchors $nets_of $members $place {}]
            dict set next $name [expr {[llength $points] ? [eco_metal_mean $points] : [list 0 0]}]
        }
        set place $next
    }

    set free [dict create]
    foreach spare [eco_free_spares *] {
        dict lappend free [expr {[[$spare getMaster] isSequential] ? "register" : [[$spare getMaster] getName]}] $spare
    }
    set hosts [dict create]
    set order {}
    dict for {name kind} $kinds {
        lappend order [list [dict get $level $name] $name]
    }
    foreach item [lsort -index 0 -real $order] {
        set name [lindex $item 1]
        eco_note [format "criticality %8.1f ps  %s" [lindex $item 0] $name]
        set kind [dict get $kinds $name]
        set points [eco_metal_pull $name $anchors $nets_of $members $place $hosts]
        set target [expr {[llength $points] ? [eco_metal_mean $points] : [dict get $place $name]}]
        if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
            error "eco: no free spare of $kind left for $name, and a metal-only patch adds no cell"
        }
        lassign [eco_nearest [dict get $free $kind] $target] distance spare
        dict set hosts $name $spare
        set rest {}
        foreach other [dict get $free $kind] {
            if {$other ne $spare} {
                lappend rest $other
            }
        }
        dict set free $kind $rest
    }
    return $hosts
}

# Places that pull on one patch cell: its base places, weighted, and
# the spare or place of every patch cell on its nets
proc eco_metal_pull {name anchors nets_of members place hosts} {
    set points {}
    foreach point [dict get $anchors $name] {
        for {set i 0} {$i < $::eco_anchor_weight} {incr i} {
            lappend points $point
        }
    }
    foreach net [dict get $nets_of $name] {
        foreach other [dict get $members $net] {
            if {$other eq $name} {
                continue
            }
            if {[dict exists $hosts $other]} {
                lappend points [eco_center [dict get $hosts $other]]
            } elseif {[dict exists $place $other] && [dict get $place $other] ne {0 0}} {
                lappend points [dict get $place $other]
            }
        }
    }
    return $points
}

# --------------------------------------------------------------
# Timing-driven choice
# --------------------------------------------------------------

# The patch, the free spares and the base's arrival and required times
# at the patch's edges go to the command in eco_placer, which returns
# a spare for each patch cell. Times are the loaded base timing's.
proc eco_metal_json {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc eco_metal_place {cells registers endpoints} {
    set dbu [expr {double([flow_dbu])}]
    set out [open $::eco_place_input w]
    puts $out "\{\"flop_out_ps\": $::eco_flop_out_ps, \"flop_required_ps\": $::eco_required_ps,"

    set entries {}
    set used [dict create]
    foreach entry $cells {
        lassign $entry name master_name connections
        set master [[ord::get_db] findMaster $master_name]
        set pins {}
        set inputs {}
        set outputs {}
        foreach {pin net} $connections {
            lappend pins "[eco_metal_json $pin]: [eco_metal_json $net]"
            dict set used $net 1
            set io [[$master findMTerm $pin] getIoType]
            if {$io eq "OUTPUT"} {
                lappend outputs [eco_metal_json $pin]
            } else {
                lappend inputs [eco_metal_json $pin]
            }
        }
        lappend entries "\{\"name\": [eco_metal_json $name], \"kind\": [eco_metal_json $master_name],\
            \"pins\": \{[join $pins ", "]\}, \"inputs\": \[[join $inputs ", "]\], \"outputs\": \[[join $outputs ", "]\]\}"
    }
    foreach entry $registers {
        lassign $entry name master_name connections
        set pins {}
        foreach {pin net} $connections {
            if {![string match clock:* $net]} {
                lappend pins "[eco_metal_json $pin]: [eco_metal_json $net]"
                dict set used $net 1
            }
        }
        lappend entries "\{\"name\": [eco_metal_json $name], \"kind\": \"register\",\
            \"pins\": \{[join $pins ", "]\}, \"inputs\": \[\"D\"\], \"outputs\": \[\"QN\"\]\}"
    }
    puts $out "\"cells\": \[[join $entries ",\n"]\],"

    set loads [dict create]
    foreach entry $endpoints {
        lassign $entry inst_name pin net
        set base_pin [get_pins $inst_name/$pin]
        lassign [eco_center [$::eco_block findInst $inst_name]] x y
        set required [expr {[get_property $base_pin arrival_max] + [get_property $base_pin slack_max]}]
        dict lappend loads $net "\{\"x\": [expr {$x / $dbu}], \"y\": [expr {$y / $dbu}], \"required\": $required\}"
        dict set used $net 1
    }
    set nets {}
    dict for {net _} $used {
        set drivers {}
        set base [$::eco_block findNet $net]
        if {$base ne "NULL" && ![string match eco_* $net]} {
            foreach iterm [$base getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                    lassign [eco_center $inst] x y
                    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    set arrival [get_property $pin arrival_max]
                    set slack [get_property $pin slack_max]
                    set slack [expr {$slack eq "" || $slack > 1e6 ? 1e6 : $slack}]
                    lappend drivers "\{\"x\": [expr {$x / $dbu}], \"y\": [expr {$y / $dbu}], \"arrival\": $arrival,\
                        \"slack\": $slack\}"
                }
            }
        }
        set net_loads [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}]
        lappend nets "[eco_metal_json $net]: \{\"drivers\": \[[join $drivers ", "]\], \"loads\": \[[join $net_loads ", "]\]\}"
    }
    puts $out "\"nets\": \{[join $nets ",\n"]\},"

    set spares {}
    foreach spare [eco_free_spares *] {
        set kind [expr {[[$spare getMaster] isSequential] ? "register" : [[$spare getMaster] getName]}]
        lassign [eco_center $spare] x y
        lappend spares "\{\"name\": [eco_metal_json [$spare getName]], \"kind\": [eco_metal_json $kind],\
            \"x\": [expr {$x / $dbu}], \"y\": [expr {$y / $dbu}]\}"
    }
    puts $out "\"spares\": \[[join $spares ",\n"]\]\}"
    close $out

    set result [exec {*}$::eco_placer --input $::eco_place_input --output $::eco_place_output]
    eco_note $result
    set hosts [dict create]
    set file [open $::eco_place_output]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict set hosts [lindex $line 0] [$::eco_block findInst [lindex $line 1]]
        }
    }
    close $file
    return $hosts
}

# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------

proc eco_metal_apply {patch_file} {
    set block $::eco_block
    source $patch_file
    foreach entry $eco_cells {
        if {[string match *const:1* [lindex $entry 2]]} {
            error "eco: patch cell [lindex $entry 0] takes a constant 1, for which a metal-only patch has no tie"
        }
    }
    foreach name $eco_nets {
        odb::dbNet_create $block $name
    }

    if {[info exists ::eco_placer]} {
        set hosts [eco_metal_place $eco_cells $eco_registers $eco_endpoints]
    } else {
        set hosts [eco_metal_assign $eco_cells $eco_registers $eco_endpoints]
    }
    set ::eco_hosts $hosts

    foreach entry $eco_cells {
        lassign $entry name master_name connections
        set inst [dict get $hosts $name]
        if {[[$inst getMaster] getName] ne $master_name} {
            error "eco: spare [$inst getName] is not a $master_name"
        }
        $inst setDoNotTouch 0
        eco_free_inputs $inst
        eco_connect $inst $connections [eco_center $inst]
        dict set ::eco_changed [$inst getName] spare
        eco_note "spare [$inst getName] takes $name ($master_name)"
    }

    foreach entry $eco_registers {
        lassign $entry name master_name connections
        eco_metal_register $name $connections [dict get $hosts $name]
    }

    foreach entry $eco_endpoints {
        lassign $entry inst_name pin name
        set iterm [[$block findInst $inst_name] findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            eco_touch $old
            $iterm disconnect
        }
        set net [$block findNet $name]
        $iterm connect $net
        eco_touch $net
        eco_note "pin $inst_name/$pin moves from [$old getName] to $name"
    }
    global_connect
    eco_note [format "patch: %d registers and %d gates on spares, %d pins moved" \
        [llength $eco_registers] [llength $eco_cells] [llength $eco_endpoints]]
}

# A register takes its spare flop by name. Its clock pin leaves the
# flop's tie for the output of the nearest fclk leaf buffer, which must
# lie within the spare rule's reach.
proc eco_metal_register {name connections inst} {
    set from [$inst getName]
    eco_metal_remember $inst
    $inst setDoNotTouch 0
    $inst rename $name
    dict set ::eco_changed $name register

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
    eco_connect $inst $wiring [eco_center $inst]
    dict set ::eco_register_clocks $name $clock_port

    lassign [eco_metal_leaf $clock_port [eco_center $inst]] distance leaf buffer
    if {$leaf eq ""} {
        error [format "eco: register %s on %s has no %s leaf buffer within %.1f um" \
            $name $from $clock_port $::eco_clock_reach]
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
        eco_touch [$clock getNet]
        $clock disconnect
    }
    $clock connect $leaf
    eco_touch $leaf
    eco_note [format "register %s on %s, clock from %s (%s), %.1f um away (added sink)" \
        $name $from [$buffer getName] [$leaf getName] [expr {double($distance) / [flow_dbu]}]]
}

# True for a buffer fed from the clock port through buffers alone, so
# that a gated branch of the tree is never taken
proc eco_metal_ungated {inst port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return 0
        }
        foreach bterm [$input getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
    return 0
}

# A leaf buffer of the ungated tree within reach of the flop, whose
# clock arrival at the slow corner lies nearest to that of the base
# register eco_clock_reference, so that the new register is clocked
# with the logic that it joins
proc eco_metal_leaf {port place} {
    set reach [expr {round($::eco_clock_reach * [flow_dbu])}]
    set reference [get_property [get_pins $::eco_clock_reference/CLK] arrival_max]
    set best ""
    foreach candidate [eco_metal_leaves $port] {
        lassign $candidate inst output
        set distance [eco_distance [eco_center $inst] $place]
        if {$distance > $reach} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max]
        set gap [expr {abs($arrival - $reference)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $distance $output $inst]
        }
    }
    if {$best eq ""} {
        return {0 "" ""}
    }
    return [lrange $best 1 end]
}

proc eco_metal_leaves {port} {
    if {[info exists ::eco_leaves]} {
        return $::eco_leaves
    }
    set ::eco_leaves {}
    set best ""
    foreach inst [$::eco_block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || ![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set sink ""
        foreach iterm [$output getITerms] {
            if {[[[$iterm getInst] getMaster] isSequential]} {
                set sink [$iterm getInst]
                break
            }
        }
        if {$sink eq ""} {
            continue
        }
        set pin [get_pins -quiet [$sink getName]/CLK]
        if {$pin eq "" || [lsearch -exact [lmap clk [get_property $pin clocks] {get_name $clk}] $port] < 0} {
            continue
        }
        if {[eco_metal_ungated $inst $port]} {
            lappend ::eco_leaves [list $inst $output]
        }
    }
    if {![llength $::eco_leaves]} {
        error "eco: no leaf buffer of clock $port"
    }
    return $::eco_leaves
}

# --------------------------------------------------------------
# Refinement on the timing
# --------------------------------------------------------------

# A spare flop's own name and tie, so that it can be freed again
set eco_flop_home [dict create]

proc eco_metal_remember {inst} {
    if {![dict exists $::eco_flop_home [$inst getId]]} {
        dict set ::eco_flop_home [$inst getId] [list [$inst getName] [[$inst findITerm CLK] getNet]]
    }
}

proc eco_metal_worst_path {} {
    return [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
}

# The worst setup slack, or less where a pin on a net of the patch
# passes the slew limit: then the excess, negated, so that a move that
# raises slack at the price of a slew fault is never taken
proc eco_metal_worst_slack {} {
    set worst [get_property [eco_metal_worst_path] slack]
    dict for {name inst} $::eco_hosts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set pin [get_pins -quiet [[$other getInst] getName]/[[$other getMTerm] getName]]
                if {$pin eq ""} {
                    continue
                }
                foreach property {slew_max_rise slew_max_fall} {
                    set slew [get_property $pin $property]
                    if {$slew ne "" && $slew > $::eco_slew_limit_ps} {
                        set worst [expr {min($worst, $::eco_slew_limit_ps - $slew)}]
                    }
                }
            }
        }
    }
    return $worst
}

proc eco_metal_rehosts {a b} {
    dict for {name inst} $::eco_hosts {
        if {$inst eq $a} {
            dict set ::eco_hosts $name $b
        } elseif {$inst eq $b} {
            dict set ::eco_hosts $name $a
        }
    }
}

# Two gates of the same cell exchange the nets of every signal pin
proc eco_metal_swap_gates {a b} {
    eco_metal_rehosts $a $b
    $a setDoNotTouch 0
    $b setDoNotTouch 0
    foreach iterm [$a getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set other [$b findITerm [$mterm getName]]
        set net_a [$iterm getNet]
        set net_b [$other getNet]
        if {$net_a ne "NULL"} { $iterm disconnect; eco_touch $net_a }
        if {$net_b ne "NULL"} { $other disconnect; eco_touch $net_b }
        if {$net_b ne "NULL"} { $iterm connect $net_b }
        if {$net_a ne "NULL"} { $other connect $net_a }
    }
}

# A register moves from its spare flop to another, free or holding a
# register of its own, which then moves back. Data pins move with the
# register, each flop keeps or regains its tie, and the clock pin of a
# flop that holds a register goes to its best leaf.
proc eco_metal_rehost {a b} {
    eco_metal_remember $a
    eco_metal_remember $b
    eco_metal_rehosts $a $b
    $b setDoNotTouch 0
    set name_a [$a getName]
    set name_b [$b getName]
    set held_a [dict exists $::eco_register_clocks $name_a]
    set held_b [dict exists $::eco_register_clocks $name_b]
    set nets [dict create]
    foreach inst [list $a $b] {
        foreach pin {D QN} {
            set iterm [$inst findITerm $pin]
            dict set nets [$inst getId],$pin [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} {
                eco_touch [$iterm getNet]
                $iterm disconnect
            }
        }
    }
    lassign [dict get $::eco_flop_home [$a getId]] home_a tie_a
    lassign [dict get $::eco_flop_home [$b getId]] home_b tie_b
    $a rename eco_rehost_swap
    if {$held_a} { $b rename $name_a } else { $b rename $home_b }
    if {$held_b} { $a rename $name_b } else { $a rename $home_a }
    foreach {inst from} [list $b $a $a $b] {
        foreach pin {D QN} {
            set net [dict get $nets [$from getId],$pin]
            if {$net ne "NULL" && !($pin eq "D" && [string match spare_* [$net getName]])} {
                [$inst findITerm $pin] connect $net
            }
        }
    }
    foreach inst [list $a $b] {
        lassign [dict get $::eco_flop_home [$inst getId]] home tie
        set clock [$inst findITerm CLK]
        if {[$clock getNet] ne "NULL"} {
            eco_touch [$clock getNet]
            $clock disconnect
        }
        if {[dict exists $::eco_register_clocks [$inst getName]]} {
            lassign [eco_metal_leaf [dict get $::eco_register_clocks [$inst getName]] [eco_center $inst]] distance leaf buffer
            if {$leaf eq ""} {
                return 0
            }
            $clock connect $leaf
            eco_touch $leaf
        } else {
            $clock connect $tie
            [$inst findITerm D] connect $tie
        }
    }
    return 1
}

# Cells of the worst path try the spares of their own cell nearest to
# them, one move at a time, and keep a move that raises the worst slack
proc eco_metal_refine {rounds candidates} {
    estimate_parasitics -placement
    set best [eco_metal_worst_slack]
    eco_note [format "refine: worst setup %.1f ps on placement estimates" $best]
    set hosted [dict create]
    dict for {name inst} $::eco_hosts {
        dict set hosted [$inst getId] $name
    }
    for {set round 0} {$round < $rounds} {incr round} {
        if {$best >= $::eco_refine_target_ps} {
            break
        }
        set moved 0
        set path [eco_metal_worst_path]
        set on_path {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_property $pin instance]
            if {$cell eq ""} {
                continue
            }
            set inst [$::eco_block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [dict exists $hosted [$inst getId]] && [lsearch -exact $on_path $inst] < 0} {
                lappend on_path $inst
            }
        }

        # A base path with no patch cell on it is slowed by the patch
        # cells that read its nets, whose wires load them
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set dbnet [$::eco_block findNet [get_full_name $net]]
            if {$dbnet eq "NULL"} {
                continue
            }
            foreach iterm [$dbnet getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [dict exists $hosted [$inst getId]] && [lsearch -exact $on_path $inst] < 0} {
                    lappend on_path $inst
                }
            }
        }
        foreach inst $on_path {
            set master [$inst getMaster]
            set spares {}
            foreach other [$::eco_block getInsts] {
                if {$other ne $inst && [$other getMaster] eq $master
                        && ([dict exists $hosted [$other getId]] || [string match spare_* [$other getName]])} {
                    lappend spares [list [eco_distance [eco_center $other] [eco_center $inst]] $other]
                }
            }
            foreach entry [lrange [lsort -integer -index 0 $spares] 0 [expr {$candidates - 1}]] {
                set other [lindex $entry 1]
                if {[$master isSequential]} {
                    if {![eco_metal_rehost $inst $other]} {
                        eco_metal_rehost $other $inst
                        continue
                    }
                } else {
                    eco_metal_swap_gates $inst $other
                }
                set slack [eco_metal_worst_slack]
                if {$slack > $best + 0.5} {
                    eco_note [format "refine: %s and %s exchange, worst setup %.1f ps" [$inst getName] [$other getName] $slack]
                    set best $slack
                    set moved 1
                    break
                }
                if {[$master isSequential]} {
                    eco_metal_rehost $other $inst
                } else {
                    eco_metal_swap_gates $inst $other
                }
            }
            if {$moved} {
                break
            }
        }
        if {!$moved} {
            break
        }
        set hosted [dict create]
        dict for {name inst} $::eco_hosts {
            dict set hosted [$inst getId] $name
        }
    }

    # The record names the spares that hold the patch after the moves
    foreach name [dict keys $::eco_changed] {
        if {[dict get $::eco_changed $name] eq "spare"} {
            dict unset ::eco_changed $name
        }
    }
    dict for {name inst} $::eco_hosts {
        if {![[$inst getMaster] isSequential]} {
            dict set ::eco_changed [$inst getName] spare
        }
    }
    eco_note [format "refine: worst setup %.1f ps on placement estimates after %d rounds" $best $round]
}

# --------------------------------------------------------------
# Checks and record
# --------------------------------------------------------------

# Every instance of the base must stand where it stood, with the same
# cell and orientation, and none may be added or removed. Names may
# change only where a spare flop took a register.
proc eco_metal_compare {before} {
    set faults 0
    set after [eco_metal_snapshot]
    dict for {id entry} $before {
        lassign $entry name master location orient
        if {![dict exists $after $id]} {
            eco_note "metal-only fault: $name was removed"
            incr faults
            continue
        }
        lassign [dict get $after $id] now_name now_master now_location now_orient
        if {$now_master ne $master || $now_location ne $location || $now_orient ne $orient} {
            eco_note "metal-only fault: $name changed from $master at $location $orient to $now_master at $now_location $now_orient"
            incr faults
        }
        if {$now_name ne $name && ![dict exists $::eco_register_clocks $now_name]} {
            eco_note "metal-only fault: $name renamed $now_name"
            incr faults
        }
    }
    dict for {id entry} $after {
        if {![dict exists $before $id]} {
            eco_note "metal-only fault: [lindex $entry 0] was added"
            incr faults
        }
    }
    return $faults
}

# Distance from each used spare to the base cells on its nets, and the
# layers of every net that the patch touched
proc eco_metal_record {file} {
    set out [open $file w]
    puts $out [format "%-34s %-22s %-22s %9s" spare cell takes distance_um]
    dict for {name inst} $::eco_hosts {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && ![dict exists $::eco_changed [$cell getName]]} {
                    lappend points [eco_distance [eco_center $cell] [eco_center $inst]]
                }
            }
        }
        set nearest [expr {[llength $points] ? [tcl::mathfunc::min {*}$points] : 0}]
        puts $out [format "%-34s %-22s %-22s %9.1f" [$inst getName] [[$inst getMaster] getName] $name \
            [expr {double($nearest) / [flow_dbu]}]]
    }
    puts $out ""
    puts $out [format "%-36s %10s  %s" net length_um layers]
    dict for {name _} $::eco_touched {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        set layers {}
        set length 0
        if {$wire ne "NULL"} {
            set length [$wire getLength]
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            for {set step 0} {$step < 100000} {incr step} {
                set opcode [$decoder next]
                if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
                    break
                }
                if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
                        || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
                    set layers [lsort -unique [concat $layers [[$decoder getLayer] getName]]]
                }
            }
        }
        puts $out [format "%-36s %10.1f  %s" $name [expr {double($length) / [flow_dbu]}] [join $layers ,]]
    }
    close $out
}

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

# As eco_scan_insert, but the chained flop that a new register goes
# ahead of must take its clock no later than the register does, so that
# the short scan link from the register's output to its scan input
# keeps hold in every mode. The nearest such flop is taken.
proc eco_metal_scan_insert {} {
    set count 0
    dict for {name port} $::eco_register_clocks {
        set inst [$::eco_block findInst $name]
        set own [get_property [get_pins $name/CLK] arrival_min]
        set candidates {}
        foreach other [$::eco_block getInsts] {
            set other_name [$other getName]
            if {![string match SDFH* [[$other getMaster] getName]] || [string match spare_* $other_name]
                    || [dict exists $::eco_register_clocks $other_name]} {
                continue
            }
            set scan_in [$other findITerm SI]
            if {[$scan_in getNet] eq "NULL" || [[$other findITerm SE] getNet] eq "NULL"
                    || [string match spare_* [[$scan_in getNet] getName]]} {
                continue
            }
            lappend candidates [list [eco_distance [eco_center $other] [eco_center $inst]] $other]
        }
        set next ""
        set earliest ""
        set tried 0
        foreach entry [lsort -integer -index 0 $candidates] {
            set other [lindex $entry 1]
            set pin [get_pins -quiet [$other getName]/CLK]
            if {$pin eq "" || [lsearch -exact [lmap clk [get_property $pin clocks] {get_name $clk}] $port] < 0} {
                continue
            }
            set arrival [get_property $pin arrival_min]
            if {$arrival <= $own + $::eco_scan_skew_ps} {
                set next $other
                break
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival $other]
            }
            if {[incr tried] >= 50} {
                break
            }
        }
        # Where no flop near it is clocked as early, the earliest of the
        # 50 nearest is taken, and hold on the link is left to the checks
        if {$next eq ""} {
            if {$earliest eq ""} {
                error "eco: no chained $port flop near $name"
            }
            set next [lindex $earliest 1]
            eco_note [format "scan: no chained flop near %s clocked as early, %.1f ps later taken" $name \
                [expr {[lindex $earliest 0] - $own}]]
        }
        set link       [[$next findITerm SI] getNet]
        set enable_net [[$next findITerm SE] getNet]
        set output [[$inst findITerm QN] getNet]
        foreach iterm [list [$inst findITerm SI] [$inst findITerm SE]] {
            if {[$iterm getNet] ne "NULL"} {
                eco_touch [$iterm getNet]
                $iterm disconnect
            }
        }
        [$inst findITerm SI] connect $link
        [$inst findITerm SE] connect $enable_net
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $output
        foreach net [list $link $enable_net $output] {
            eco_touch $net
        }
        eco_note [format "scan: %s joins the %s chain ahead of %s, %.1f um away, SI from %s" $name $port \
            [$next getName] [expr {double([eco_distance [eco_center $next] [eco_center $inst]]) / [flow_dbu]}] [$link getName]]
        incr count
    }
    return $count
}
