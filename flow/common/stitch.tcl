# ==============================================================
# stitch.tcl   Scan chains stitched by placed location
# ==============================================================

set block [flow_block]
set dbu   [flow_dbu]

# --------------------------------------------------------------
# Tracing helpers
# --------------------------------------------------------------

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# Walks back from a clock pin through buffers and clock gates to the
# clock port that drives it.
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [[$driver getInst] findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# A scan output is free while only ties and buffers drive it.
proc scan_constant_cone {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match CORE_TIE* [$master getType]] || [string match TIE* [$master getName]]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Removes the buffers and ties that drove a scan output and drive
# nothing now.
proc scan_sweep {net} {
    while {$net ne "NULL" && [scan_loads $net] == 0} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst  [$driver getInst]
        set input [$inst findITerm A]
        set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        set net $next
    }
}

# Each scan port gets a buffer of its own at the pin, as every other
# port has. For an input the new net toward the chain is returned,
# for an output the buffer's input, which takes the last link.
proc scan_port_buffer {bterm direction} {
    set block  [flow_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master scan_${direction}_buffer_[$bterm getId]]
    set net    [odb::dbNet_create $block scan_${direction}_net_[$bterm getId]]
    set pin    [[lindex [$bterm getBPins] 0] getBBox]
    if {$direction eq "in"} {
        [$buffer findITerm A] connect [$bterm getNet]
        [$buffer findITerm Y] connect $net
    } else {
        $bterm connect $net
        [$buffer findITerm Y] connect $net
    }
    set die [$block getDieArea]
    set x [expr {min(max([$pin xCenter], [$die xMin]), [$die xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter], [$die yMin]), [$die yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [expr {$direction eq "in" ? $net : [$buffer findITerm A]}]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------
# Chain ports
# --------------------------------------------------------------

set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^scan_in(\[\d+\])?$} $name] && [scan_loads [$bterm getNet]] == 0} {
        lappend inputs [list $name $bterm]
    }
    if {[regexp {^scan_out(\[\d+\])?$} $name] && [scan_constant_cone [$bterm getNet]]} {
        lappend outputs [list $name $bterm]
    }
}
set inputs  [lmap pair [lsort -dictionary -index 0 $inputs] {lindex $pair 1}]
set outputs [lmap pair [lsort -dictionary -index 0 $outputs] {lindex $pair 1}]

# --------------------------------------------------------------
# Flops by clock
# --------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    dict lappend domains $clock $inst
}
foreach clock [dict keys $domains] {
    if {![dict exists $scan_chains $clock]} {
        error "stitch: [llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chain"
    }
}

# --------------------------------------------------------------
# Flops that reset
# --------------------------------------------------------------

# scan_out must be known once reset is released with scan_en low, so
# each chain ends on a flop that resets. The reset ports are held low
# by case analysis, and each reset synchronizer's output is set to
# the value that its asynchronous pin forces. A flop resets when its
# D input then settles to a constant. The cases are undone before
# repair.
set reset_cases {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {rst(_sync)?_n$} [$bterm getName]]} {
        set port [get_ports [$bterm getName]]
        set_case_analysis 0 $port
        lappend reset_cases $port
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm RESETN] eq "NULL" || [$inst findITerm SETN] eq "NULL"} {
        continue
    }
    set clear  [sta::pin_sim_logic_value [get_pins [$inst getName]/RESETN]]
    set preset [sta::pin_sim_logic_value [get_pins [$inst getName]/SETN]]
    set output [get_pins [$inst getName]/QN]
    if {$clear eq "0" && $preset ne "0"} {
        set_case_analysis 1 $output
        lappend reset_cases $output
    } elseif {$preset eq "0" && $clear ne "0"} {
        set_case_analysis 0 $output
        lappend reset_cases $output
    }
}

# A reset synchronizer without an asynchronous pin settles stage by
# stage while the reset is held, so its flops take the value at D one
# round at a time, a round for each stage.
set sync_flops {}
foreach pattern [expr {[info exists reset_sync_flops] ? $reset_sync_flops : {}}] {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"
                && [$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
            lappend sync_flops $inst
        }
    }
}
for {set round 0} {$round < [llength $sync_flops]} {incr round} {
    set settled 0
    foreach inst $sync_flops {
        set name  [$inst getName]
        set value [sta::pin_sim_logic_value [get_pins $name/D]]
        if {$value ni {0 1}} {
            continue
        }
        if {[$inst findITerm QN] ne "NULL"} {
            set output [get_pins $name/QN]
            set value  [expr {1 - $value}]
        } else {
            set output [get_pins $name/Q]
        }
        if {[sta::pin_sim_logic_value $output] ne $value} {
            set_case_analysis $value $output
            lappend reset_cases $output
            incr settled
        }
    }
    if {$settled == 0} {
        break
    }
}

set resets {}
dict for {clock flops} $domains {
    foreach inst $flops {
        if {[sta::pin_sim_logic_value [get_pins [$inst getName]/D]] in {0 1}} {
            dict set resets [$inst getName] 1
        }
    }
}
foreach object $reset_cases {
    unset_case_analysis $object
}

set wanted [tcl::mathop::+ {*}[dict values $scan_chains]]
if {[llength $inputs] < $wanted || [llength $outputs] < $wanted} {
    error "stitch: $wanted chains need free scan ports, found [llength $inputs] inputs and [llength $outputs] outputs"
}

# --------------------------------------------------------------
# Order and stitch
# --------------------------------------------------------------

# Each chain takes a strip of the clock's flops, cut by x. Within the
# strip the chain runs a serpentine down one half and back up the
# other, so that it starts and ends at the same edge, the one nearer
# its scan ports. Links stay a few microns long.
proc scan_u_order {flops band from_top} {
    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        lappend keyed [list $x $y $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half  [expr {[llength $keyed] / 2}]
    set order {}
    foreach side [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] down [list 1 0] {
        set rows {}
        foreach entry $side {
            lassign $entry x y inst
            set row [expr {$y / $band}]
            if {$down == $from_top} {
                set row [expr {-$row}]
            }
            lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

set band   [expr {round($scan_band * $dbu)}]
set die    [$block getDieArea]
set report [open $build_dir/reports/scan_chains.txt w]
set chain  0

dict for {clock count} $scan_chains {
    set keyed {}
    foreach inst [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}] {
        lappend keyed [list [lindex [scan_center $inst] 0] $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set size  [expr {int(ceil(double([llength $flops]) / $count))}]

    for {set part 0} {$part < $count} {incr part} {
        set input    [lindex $inputs $chain]
        set output   [lindex $outputs $chain]
        set pin      [[lindex [$input getBPins] 0] getBBox]
        set from_top [expr {[$pin yCenter] > ([$die yMin] + [$die yMax]) / 2}]
        set strip    [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set links    [scan_u_order $strip $band $from_top]

        # The flop that resets nearest the serpentine's end is moved
        # to the end, which keeps the last link short.
        set last [lindex $links end]
        if {![dict exists $resets [$last getName]]} {
            lassign [scan_center $last] last_x last_y
            set best {}
            for {set index 0} {$index < [llength $links]} {incr index} {
                set inst [lindex $links $index]
                if {![dict exists $resets [$inst getName]]} {
                    continue
                }
                lassign [scan_center $inst] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index]
                }
            }
            if {$best eq ""} {
                error "stitch: chain $chain has no flop that resets to end on"
            }
            set index [lindex $best 1]
            set links [concat [lreplace $links $index $index] [list [lindex $links $index]]]
        }

        set net [scan_port_buffer $input in]
        foreach inst $links {
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
                $qn connect $net
            }
        }
        set old [$output getNet]
        $output disconnect
        [scan_port_buffer $output out] connect $net
        scan_sweep $old

        set reset_count 0
        foreach inst $links {
            if {[dict exists $resets [$inst getName]]} {
                incr reset_count
            }
        }
        puts $report [format "chain %d  %-12s %-12s clock %-5s flops %5d  resets %5d  first %s  last %s" \
            $chain [$input getName] [$output getName] $clock [llength $links] $reset_count \
            [[lindex $links 0] getName] [[lindex $links end] getName]]
        incr chain
    }
}
close $report
puts "stitch: $chain chains"
