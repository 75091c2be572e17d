# ==============================================================
# spare_report.tcl   Spare gates and flops of a final layout
# ==============================================================

set passed 0
set failed 0

proc verdict {item value ok reason} {
    if {$ok} {
        puts "spares: $item $value PASS $reason"
        incr ::passed
    } else {
        puts "spares: $item $value FAIL $reason"
        incr ::failed
    }
}

proc note {item value} {
    puts "spares: $item $value"
}

proc finish {} {
    puts "spare-check: $::level $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 ? 1 : 0}]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

set level        [setting LEVEL {}]
set def_file     [setting DEF {}]
set lef_files    [setting LEFS {}]
set lib_files    [setting LIBS {}]
set min_flops    [setting MIN_FLOPS {}]
set reach_um     [setting REACH_UM 20]
set min_gate_pct [setting MIN_GATE_PCT 0.5]

foreach {name value} [list LEVEL $level DEF $def_file LEFS $lef_files LIBS $lib_files MIN_FLOPS $min_flops] {
    if {$value eq ""} {
        verdict input $name 0 "not set"
    }
}
foreach file [concat $lef_files $lib_files [list $def_file]] {
    if {$file ne "" && ![file readable $file]} {
        verdict input $file 0 "unreadable"
    }
}
if {$failed > 0} {
    finish
}

foreach lef $lef_files {
    if {[catch {read_lef $lef} message]} {
        verdict input $lef 0 "not read: $message"
    }
}
if {[catch {read_def $def_file} message]} {
    verdict input $def_file 0 "not read: $message"
}
if {$failed > 0} {
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict input $def_file 0 "no design"
    finish
}
set dbu [$block getDbUnitsPerMicron]

note level $level
note def $def_file
if {[$block getName] ne $level} {
    verdict design [$block getName] 0 "the layout is not of level $level"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc base_name {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} name
    return $name
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin location, the average of its shapes, else its cell's centre
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
        return [list $x $y]
    }
    return [centre [$iterm getInst]]
}

# --------------------------------------------------------------
# Final cells and spares
# --------------------------------------------------------------

note rule "final cells are the placed instances less fill (FILLER*), taps (TAPCELL*),\
decap (DECAP*), macros and partitions; tie cells count as cells, the spares' own\
ties too, but never as spare gates"

set final_cells 0
set blocks      {}
set gates       {}
set flops       {}
set ties        {}
set kits        [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    set name   [$inst getName]
    if {[$master isBlock]} {
        lappend blocks $inst
        continue
    }
    if {![$inst isPlaced] || [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
        continue
    }
    incr final_cells

    set taken_flop 0
    foreach pattern [setting ECO_REGISTERS {}] {
        if {[string match $pattern [string map {\\ {}} $name]]} {
            set taken_flop 1
        }
    }
    if {[regexp {^spare_f?\d+_tie$} $name]} {
        lappend ties $inst
    } elseif {[regexp {^spare_f\d+_} $name] || $taken_flop} {
        lappend flops $inst
    } elseif {[regexp {^spare_(\d+)_\d+_} $name -> kit]} {
        lappend gates $inst
        dict lappend kits $kit $inst
    }
}

note final-cells $final_cells
note spare-ties [llength $ties]

if {[llength $gates] + [llength $flops] == 0} {
    verdict spares 0 0 "no spare gate or flop found (names spare_K_I_CELL, spare_fN_CELL)"
    finish
}

# Gates by kind, against the level's final cells
set kinds [dict create]
foreach inst $gates {
    dict incr kinds [base_name [[$inst getMaster] getName]]
}
set kind_list {}
foreach kind [lsort [dict keys $kinds]] {
    lappend kind_list $kind:[dict get $kinds $kind]
}
note gate-kinds [join $kind_list ,]
note gate-kits [dict size $kits]

set gate_pct [expr {$final_cells > 0 ? 100.0 * [llength $gates] / $final_cells : 0.0}]
note gates [llength $gates]
verdict gate-share [format "%.3f%%" $gate_pct] [expr {$gate_pct >= $min_gate_pct}] \
    "[llength $gates] gates of $final_cells final cells, at least $min_gate_pct% needed"
verdict flops [llength $flops] [expr {[llength $flops] >= $min_flops}] "at least $min_flops needed"

# --------------------------------------------------------------
# Tied inputs, open outputs
# --------------------------------------------------------------

proc tie_low_driven {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        return 0
    }
    set driver [[lindex $drivers 0] getInst]
    return [string match TIELO* [[$driver getMaster] getName]]
}

# After an ECO, a spare whose output drives a net was taken by it
set after_eco [setting AFTER_ECO {}]
set used {}
if {$after_eco ne ""} {
    set free {}
    foreach inst [concat $gates $flops] {
        set taken 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set taken 1
            }
        }
        if {$taken} {
            lappend used $inst
        } else {
            lappend free $inst
        }
    }
    set used_kinds [dict create]
    foreach inst $used {
        dict incr used_kinds [base_name [[$inst getMaster] getName]]
    }
    set free_gates 0
    set free_flops 0
    foreach inst $free {
        if {[lsearch -exact $flops $inst] >= 0} { incr free_flops } else { incr free_gates }
    }
    set used_list {}
    foreach kind [lsort [dict keys $used_kinds]] {
        lappend used_list $kind:[dict get $used_kinds $kind]
    }
    note used [expr {[llength $used] ? [join $used_list ,] : "none"}]
    note free "$free_gates gates and $free_flops flops left for a later change"
}

set offenders 0
foreach inst [concat $gates $flops] {
    if {[lsearch -exact $used $inst] >= 0} {
        continue
    }
    set reasons {}
    set pins    {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                lappend pins $pin
                lappend reasons "input $pin unconnected"
            } elseif {![tie_low_driven $net]} {
                lappend pins $pin
                lappend reasons "input $pin on net [$net getName], not driven by a TIELO output alone"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                lappend pins $pin
                lappend reasons "output $pin drives net [$net getName]"
            }
        }
    }
    if {[llength $reasons] > 0} {
        verdict tied:[$inst getName] [join $pins ,] 0 [join $reasons "; "]
        incr offenders
    }
}
if {$offenders == 0} {
    verdict tied [expr {[llength $gates] + [llength $flops] - [llength $used]}] 1 \
        "spares with every input on a TIELO net and every output open[expr {[llength $used] ? ", the [llength $used] that the ECO took left out" : ""}]"
}

# --------------------------------------------------------------
# Spread over the core
# --------------------------------------------------------------

# A ninth more than half under macros or partitions needs no kit unless
# it keeps 1,000 um2 free, as the top's spine column does. A
# kit counts in every ninth that holds the centre of one of its gates,
# because the flow lays a kit out in rows of four beside its tie and
# on a narrow core one kit can span two ninths.
set core  [$block getCoreArea]
set cx0   [$core xMin]
set cy0   [$core yMin]
set cw    [expr {double([$core dx]) / 3}]
set ch    [expr {double([$core dy]) / 3}]
set ninth_names {sw s se w c e nw n ne}

set ninth_kits  [dict create]
set ninth_gates [dict create]
foreach inst $gates {
    regexp {^spare_(\d+)_} [$inst getName] -> kit
    lassign [centre $inst] x y
    set col  [expr {min(2, max(0, int(($x - $cx0) / $cw)))}]
    set row  [expr {min(2, max(0, int(($y - $cy0) / $ch)))}]
    set name [lindex $ninth_names [expr {3 * $row + $col}]]
    dict set ninth_kits $name $kit 1
    dict incr ninth_gates $name
}

set judged 0
for {set row 0} {$row < 3} {incr row} {
    for {set col 0} {$col < 3} {incr col} {
        set x0 [expr {$cx0 + $col * $cw}]
        set y0 [expr {$cy0 + $row * $ch}]
        set x1 [expr {$x0 + $cw}]
        set y1 [expr {$y0 + $ch}]
        set covered 0.0
        foreach inst $blocks {
            set box [$inst getBBox]
            set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$dx > 0 && $dy > 0} {
                set covered [expr {$covered + $dx * $dy}]
            }
        }
        set cover_pct [expr {100.0 * $covered / ($cw * $ch)}]
        set name  [lindex $ninth_names [expr {3 * $row + $col}]]
        set count [expr {[dict exists $ninth_kits $name] ? [dict size [dict get $ninth_kits $name]] : 0}]
        set held  [expr {[dict exists $ninth_gates $name] ? [dict get $ninth_gates $name] : 0}]
        set where [format "%d gates, %.0f%% under macros" $held $cover_pct]
        set free_um2 [expr {($cw * $ch - $covered) / $dbu / $dbu}]
        if {$cover_pct > 50.0 && $free_um2 < 1000.0} {
            note ninth:$name "$count not judged, $where"
        } else {
            verdict ninth:$name $count [expr {$count > 0}] [expr {$count > 0 ? "gate kits, $where" : "no gate kit, $where"}]
            incr judged
        }
    }
}
if {$judged == 0} {
    note spread "not judged, every ninth is more than half under macros or partitions"
}

# --------------------------------------------------------------
# Clock reach of the spare flops
# --------------------------------------------------------------

# The fclk tree is traced from its port through clkbuf_ buffers and
# clock gates. Leaves are the buffers that clock registers; one whose
# fanout is below the tree's largest leaf fanout can take a sink more.
set clock_port fclk
set register_pattern {^(ASYNC_)?DFF|^SDF}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set leaves     {}
set leaf_fanout [dict create]
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict clock $clock_port 0 "no $clock_port port in the layout"
} else {
    set queue   [list [$bterm getNet]]
    set visited [dict create]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match clkbuf_* [$inst getName]] || ([string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK")} {
                set out [output_net $inst]
                if {$out eq "NULL"} {
                    continue
                }
                lappend queue $out
                if {![string match clkbuf_* [$inst getName]]} {
                    continue
                }
                set fanout    [llength [$out getBTerms]]
                set registers 0
                foreach sink [$out getITerms] {
                    if {[$sink isOutputSignal]} {
                        continue
                    }
                    incr fanout
                    set sink_cell [[[$sink getInst] getMaster] getName]
                    if {[[$sink getMTerm] getName] eq "CLK" && [regexp $register_pattern $sink_cell]} {
                        incr registers
                    }
                }
                if {$registers > 0} {
                    lappend leaves $inst
                    dict set leaf_fanout [$inst getName] $fanout
                }
            }
        }
    }
}

set max_fanout 0
foreach fanout [dict values $leaf_fanout] {
    set max_fanout [expr {max($max_fanout, $fanout)}]
}
set open_leaves {}
foreach inst $leaves {
    if {[dict get $leaf_fanout [$inst getName]] < $max_fanout} {
        lappend open_leaves $inst
    }
}
note leaf-buffers "[llength $leaves] of fanout at most $max_fanout, [llength $open_leaves] below it"

set worst_reach 0.0
foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    if {[lsearch -exact $used $flop] >= 0} {
        note reach:[$flop getName] "taken by the ECO, clocked from [[$clock_pin getNet] getName]"
        continue
    }
    if {$clock_pin eq "NULL"} {
        verdict reach:[$flop getName] - 0 "no CLK pin on [[$flop getMaster] getName]"
        continue
    }
    if {[llength $open_leaves] == 0} {
        verdict reach:[$flop getName] - 0 "no $clock_port leaf buffer that can take one more sink"
        continue
    }
    lassign [pin_xy $clock_pin] fx fy
    set best      {}
    set best_dist 0
    foreach inst $open_leaves {
        set out [output_iterm $inst]
        lassign [expr {$out eq "NULL" ? [centre $inst] : [pin_xy $out]}] bx by
        set dist [expr {abs($bx - $fx) + abs($by - $fy)}]
        if {$best eq "" || $dist < $best_dist} {
            set best      $inst
            set best_dist $dist
        }
    }
    set reach [um $best_dist]
    set worst_reach [expr {max($worst_reach, $reach)}]
    verdict reach:[$flop getName] [format "%.2f" $reach] [expr {$reach <= $reach_um}] \
        [format "%s fanout %d, limit %s um" [$best getName] [dict get $leaf_fanout [$best getName]] $reach_um]
}
note worst-reach [format "%.2f" $worst_reach]

# --------------------------------------------------------------
# Cost in area and leakage
# --------------------------------------------------------------

set spares [concat $gates $flops $ties]
set area 0.0
set masters [dict create]
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr masters [$master getName]
}
note area [format "%.3f um2, gates, flops and ties from LEF sizes" $area]

# Leakage of a master: its cell_leakage_power, else the sum over the
# supply pins of its leakage_power groups without a when condition,
# which the kit's Liberty gives in place of cell_leakage_power. The
# tied-low figure beside it takes the states with every input low.
proc unit_scale {unit} {
    if {![regexp {^\s*([0-9.eE+-]+)\s*([munpf]?)W\s*$} $unit -> number prefix]} {
        return {}
    }
    set scale [dict get {m 1e3 u 1.0 n 1e-3 p 1e-6 f 1e-9 {} 1e6} $prefix]
    return [expr {$number * $scale}]
}

proc cell_text {text name} {
    set start [string first "cell ($name)" $text]
    if {$start < 0} {
        set start [string first "cell (\"$name\")" $text]
    }
    if {$start < 0} {
        return {}
    }
    set depth 0
    set length [string length $text]
    for {set i [string first "\{" $text $start]} {$i >= 0 && $i < $length} {incr i} {
        set char [string index $text $i]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return [string range $text $start $i]
            }
        }
    }
    return {}
}

# Returns {cell_value source tied_low_value}, an empty value where the
# cell gives none.
proc cell_leakage {cell} {
    set inputs {}
    foreach {-> pin body} [regexp -all -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)} $cell] {
        if {[regexp {direction\s*:\s*input} $body]} {
            lappend inputs $pin
        }
    }
    set default {}
    set states  [dict create]
    foreach {-> body} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $cell] {
        if {![regexp {value\s*:\s*"?([0-9.eE+-]+)} $body -> value]} {
            continue
        }
        if {![regexp {when\s*:\s*"([^"]*)"} $body -> when]} {
            set default [expr {($default eq "" ? 0.0 : $default) + $value}]
            continue
        }
        set low 1
        foreach literal [regexp -all -inline {!?\w+} $when] {
            if {[lsearch -exact $inputs $literal] >= 0} {
                set low 0
            }
        }
        if {$low} {
            dict set states $when [expr {([dict exists $states $when] ? [dict get $states $when] : 0.0) + $value}]
        }
    }
    set tied_low {}
    if {[dict size $states] > 0} {
        set sum 0.0
        foreach value [dict values $states] {
            set sum [expr {$sum + $value}]
        }
        set tied_low [expr {$sum / [dict size $states]}]
    }
    if {[regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $cell -> value]} {
        return [list $value cell_leakage_power $tied_low]
    }
    if {$default ne ""} {
        return [list $default "leakage_power without condition" $tied_low]
    }
    return [list {} {} $tied_low]
}

set leakage_uw  [dict create]
set tied_low_uw [dict create]
set sources     [dict create]
set units       [dict create]
foreach lib $lib_files {
    if {[dict size $leakage_uw] == [dict size $masters]} {
        break
    }
    set channel [open $lib]
    if {[string match *.gz $lib]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    if {![regexp {leakage_power_unit\s*:\s*"?([^";]+)"?\s*;} $text -> unit] || [unit_scale $unit] eq ""} {
        verdict leakage-unit $lib 0 "no leakage_power_unit in the library header"
        continue
    }
    foreach master [dict keys $masters] {
        if {[dict exists $leakage_uw $master]} {
            continue
        }
        set cell [cell_text $text $master]
        if {$cell eq ""} {
            continue
        }
        lassign [cell_leakage $cell] value source tied_low
        if {$value eq ""} {
            continue
        }
        dict set leakage_uw $master [expr {$value * [unit_scale $unit]}]
        if {$tied_low ne ""} {
            dict set tied_low_uw $master [expr {$tied_low * [unit_scale $unit]}]
        }
        dict set sources $source 1
        dict set units $unit 1
    }
}

set leakage  0.0
set tied_low 0.0
set missing  {}
dict for {master count} $masters {
    if {[dict exists $leakage_uw $master]} {
        set leakage [expr {$leakage + $count * [dict get $leakage_uw $master]}]
        set tied_low [expr {$tied_low + $count * ([dict exists $tied_low_uw $master] ? \
            [dict get $tied_low_uw $master] : [dict get $leakage_uw $master])}]
    } else {
        lappend missing $master
    }
}
if {[llength $missing] > 0} {
    verdict leakage [join $missing ,] 0 "no leakage for these masters in the typical Liberty"
} else {
    set scales [lmap unit [dict keys $units] {unit_scale $unit}]
    note leakage [format "%.4f uW typical, from %s, Liberty unit %s times %s to uW" $leakage \
        [join [dict keys $sources] " and "] [join [dict keys $units] ,] [join $scales ,]]
    note leakage-tied-low [format "%.4f uW typical, mean of the states with every input low" $tied_low]
}

finish
