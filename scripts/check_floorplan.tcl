# ==============================================================
# check_floorplan.tcl   Floorplan and scan targets on a DEF
# ==============================================================

set root  [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set stage $::env(STAGE)

source $root/flow/common/kit.tcl
source $root/flow/$level/settings.tcl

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
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set misses 0

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------

# Pin sides by interface prefix, and the layers of each side.
set pin_sides [dict create \
    pair_slice     {core0_* west core1_* west * east} \
    mesh_port_unit {mesh* east s?_* west ctl_* west sts_* west * west} \
    zingel_cds     {core* west mesh* east * north}]
set side_layers [dict create \
    pair_slice     {west {M4 M6} east {M4 M6}} \
    mesh_port_unit {west {M4 M6} east {M4 M6}} \
    zingel_cds     {west {M4 M6} east {M4 M6} north {M5 M7}}]
set grid_layers [dict create \
    pair_slice     {M1 M2 M5 M6} \
    mesh_port_unit {M1 M2 M5 M6} \
    zingel_cds     {M1 M2 M5 M6 M7 M8 M9}]
set scan_chain_count [dict create pair_slice 1 mesh_port_unit 2 zingel_cds 2]

set sram_name          fakeregfile_64x64
set target_utilization 0.45
set utilization_margin 0.015
set min_halo           0.5
set min_pin_channel    5.5
set max_channel        12.0
set max_port_channel   5.0
set top_aspect         1.6
set edge_tolerance     0.1

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

proc result {ok check text} {
    if {$ok} {
        puts "PASS $check: $text"
    } else {
        puts "MISS $check: $text"
        incr ::misses
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc is_physical {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE_WELLTAP $type] || [string match ENDCAP* $type] || [string match CORE_SPACER $type]}]
}

proc limit_value {key} {
    set file [open $::root/signoff/$::level.limits.toml]
    set text [read $file]
    close $file
    if {![regexp -line "^\\s*$key\\s*=\\s*\"(\\w+)\"" $text -> value]} {
        return ""
    }
    return $value
}

proc layer_number {name} {
    return [string range $name 1 end]
}

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

set limit_layer [limit_value top_layer]
result [expr {$limit_layer ne "" && $route_max eq $limit_layer}] layers \
    "flow routes signals up to $route_max, the limit is '$limit_layer'"

set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > [layer_number $route_max]} {
                lappend high [$net getName]
                break
            }
        }
    }
}
result [expr {[llength $high] == 0}] layers "[llength $high] signal nets above $route_max [lrange $high 0 4]"

set grid_found {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && max([$sbox getDX], [$sbox getDY]) > 2 * $dbu} {
                set name [[$sbox getTechLayer] getName]
                if {$name ni $grid_found} {
                    lappend grid_found $name
                }
            }
        }
    }
}
set grid_stray {}
foreach name $grid_found {
    if {$name ni [dict get $grid_layers $level]} {
        lappend grid_stray $name
    }
}
result [expr {[llength $grid_found] > 0 && [llength $grid_stray] == 0}] grid \
    "supply straps on [lsort $grid_found], allowed [dict get $grid_layers $level]"

# --------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------

proc pin_side {name} {
    foreach {pattern side} [dict get $::pin_sides $::level] {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}

lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set wrong_side  {}
set wrong_layer {}
set unplaced    {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name  [$bterm getName]
    set side  [pin_side $name]
    set pins  [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced $name
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box_um $shape] x0 y0 x1 y1
    set edges {}
    if {abs($x0 - $die_x0) < $edge_tolerance} { lappend edges west }
    if {abs($x1 - $die_x1) < $edge_tolerance} { lappend edges east }
    if {abs($y1 - $die_y1) < $edge_tolerance} { lappend edges north }
    if {abs($y0 - $die_y0) < $edge_tolerance} { lappend edges south }
    if {$side ni $edges} {
        lappend wrong_side "$name:$edges"
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni [dict get $side_layers $level $side]} {
        lappend wrong_layer "$name:$layer"
    }
}
result [expr {[llength $unplaced] == 0}] pins "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
result [expr {[llength $wrong_side] == 0}] pins "[llength $wrong_side] off their side [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] pins "[llength $wrong_layer] on a wrong layer [lrange $wrong_layer 0 4]"

# Each pair's pins lie level with its slice: the quarter of the
# stack height that counts from the north. At the top a core port
# lies within its slice, and a mesh port within its quarter of the
# mesh port unit, whose bands are held to the slices below.
proc instance_box {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        return {}
    }
    return [box_um [$inst getBBox]]
}

proc pair_band {pair {unit slice}} {
    set top    $::die_y1
    set height [expr {$::die_y1 - $::die_y0}]
    if {$::level eq "zingel_cds"} {
        if {$unit eq "mesh"} {
            lassign [instance_box u_mesh] x0 y0 x1 y1
            set quarter [expr {($y1 - $y0) / 4.0}]
            return [list [expr {$y1 - ($pair + 1) * $quarter}] [expr {$y1 - $pair * $quarter}]]
        }
        lassign [instance_box u_slice$pair] x0 y0 x1 y1
        return [list $y0 $y1]
    }
    return [list [expr {$top - ($pair + 1) * $height / 4.0}] [expr {$top - $pair * $height / 4.0}]]
}

if {$level ne "pair_slice"} {
    set off_band {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pair ""
        set unit slice
        if {[regexp {^mesh(\d)_} $name -> pair]} {
            set unit mesh
        }
        regexp {^s(\d)_} $name -> pair
        if {$level eq "mesh_port_unit"} {
            regexp {^(?:ctl|sts)_\w+\[(\d)\]$} $name -> pair
        }
        if {[regexp {^core(\d)_} $name -> core]} {
            set pair [expr {$core / 2}]
        }
        if {$pair eq ""} {
            continue
        }
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            continue
        }
        lassign [box_um [lindex [[lindex $pins 0] getBoxes] 0]] x0 y0 x1 y1
        lassign [pair_band $pair $unit] low high
        if {$y0 < $low - $edge_tolerance || $y1 > $high + $edge_tolerance} {
            lappend off_band $name
        }
    }
    result [expr {[llength $off_band] == 0}] pins "[llength $off_band] pins not level with their pair [lrange $off_band 0 4]"
}

# The mesh port unit's bands are one slice high each, while the
# slices stand a pitch step apart, so a band can meet its slice only
# to within half the difference of the two heights.
if {$level eq "zingel_cds"} {
    lassign [instance_box u_slice0] x0 y0 x1 stack_y1
    lassign [instance_box u_slice3] x0 stack_y0
    lassign [instance_box u_mesh] x0 mesh_y0 x1 mesh_y1
    set allowed [expr {abs(($stack_y1 - $stack_y0) - ($mesh_y1 - $mesh_y0)) / 2 + $edge_tolerance}]
    set worst 0.0
    for {set pair 0} {$pair < 4} {incr pair} {
        lassign [pair_band $pair mesh] band_y0 band_y1
        lassign [pair_band $pair] slice_y0 slice_y1
        set worst [expr {max($worst, abs($band_y0 - $slice_y0), abs($band_y1 - $slice_y1))}]
    }
    result [expr {$worst <= $allowed}] pins \
        [format "mesh port bands at most %.3f um off their slices, %.3f allowed" $worst $allowed]
}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

set srams {}
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[[$inst getMaster] getName] eq $sram_name} {
            lappend srams $inst
        } else {
            lappend blocks $inst
        }
    }
}
set expected_srams [expr {$level eq "zingel_cds" ? 0 : 4}]
result [expr {[llength $srams] == $expected_srams}] macros "[llength $srams] SRAMs, $expected_srams planned"

foreach inst [concat $srams $blocks] {
    set name   [$inst getName]
    set orient [$inst getOrient]
    result [expr {$orient eq "R0"}] macros "$name orientation $orient"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macros "$name status [$inst getPlacementStatus]"
}

foreach inst $srams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set far {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        if {$px0 - $x0 > $edge_tolerance} {
            lappend far [[$iterm getMTerm] getName]
        }
    }
    result [expr {[llength $far] == 0}] macros "[$inst getName] pin edge west, [llength $far] pins elsewhere [lrange $far 0 2]"
}

# --------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------

set halo [expr {max($min_halo, $macro_halo)}]
set cells_in_halo {}
set macro_boxes {}
foreach inst [concat $srams $blocks] {
    lappend macro_boxes [list [$inst getName] [box_um [$inst getBBox]]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [is_physical $inst]} {
        continue
    }
    set cell [box_um [$inst getBBox]]
    foreach entry $macro_boxes {
        lassign [lindex $entry 1] x0 y0 x1 y1
        set guard [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
        if {[overlaps $cell $guard]} {
            lappend cells_in_halo [$inst getName]
        }
    }
}
result [expr {[llength $cells_in_halo] == 0}] keepouts "[llength $cells_in_halo] cells within $halo um of a macro [lrange $cells_in_halo 0 4]"

set rows_in_halo 0
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    foreach entry $macro_boxes {
        lassign [lindex $entry 1] x0 y0 x1 y1
        if {[overlaps $box [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]]} {
            incr rows_in_halo
        }
    }
}
result [expr {$rows_in_halo == 0}] keepouts "$rows_in_halo rows reach into a macro halo"

foreach inst $srams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set channel [list [expr {$x0 - $min_pin_channel}] $y0 $x0 $y1]
    set blocked {}
    foreach entry $macro_boxes {
        if {[lindex $entry 0] ne [$inst getName] && [overlaps $channel [lindex $entry 1]]} {
            lappend blocked [lindex $entry 0]
        }
    }
    result [expr {$x0 - $die_x0 >= $min_pin_channel && [llength $blocked] == 0}] keepouts \
        "[$inst getName] pin channel of $min_pin_channel um on the west [expr {[llength $blocked] ? "meets $blocked" : "is open"}]"
    if {$stage eq "floorplan"} {
        set held 0
        foreach blockage [$block getBlockages] {
            set box [box_um [$blockage getBBox]]
            if {[$blockage getMaxDensity] > 0 && [overlaps $box $channel]} {
                set held 1
            }
        }
        result $held keepouts "[$inst getName] pin channel holds a partial blockage"
    }
}

# --------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------

set core [box_um [$block getCoreArea]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical $inst]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$level ne "zingel_cds"} {
    set used [expr {($cell_area + $macro_area) / $core_area}]
    if {$stage eq "floorplan"} {
        result [expr {abs($used - $target_utilization) <= $utilization_margin}] utilization \
            [format "%.1f%% at the floorplan, target %.0f%%" [expr {$used * 100}] [expr {$target_utilization * 100}]]
    } else {
        puts [format "INFO utilization: %.1f%% placed" [expr {$used * 100}]]
    }
    set frozen [expr {$core_sites * $kit_site_width}]
    result [expr {abs(($die_x1 - $die_x0) - $frozen) < 1e-3}] outline \
        [format "die %.3f um wide, frozen at %.3f" [expr {$die_x1 - $die_x0}] $frozen]
} else {
    set width  [expr {$die_x1 - $die_x0}]
    set height [expr {$die_y1 - $die_y0}]
    result [expr {abs($height / $width - $top_aspect) <= 0.1}] outline \
        [format "die %.1f by %.1f um, %.2f to 1" $width $height [expr {$height / $width}]]
    set free [expr {$core_area - $macro_area}]
    puts [format "INFO utilization: %.1f%% of the area outside the partitions" [expr {$cell_area / $free * 100}]]

    # Each partition stands in from its die edge by a channel that
    # holds the buffers of the core and mesh ports, and nothing else.
    set slices {}
    set west_x $die_x0
    set east_x $die_x1
    foreach inst $blocks {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {[[$inst getMaster] getName] eq "pair_slice"} {
            set gap [expr {$x0 - $die_x0}]
            set west_x [expr {max($west_x, $x0)}]
            lappend slices [list $y0 $y1 [$inst getName]]
            set edge west
        } else {
            set gap [expr {$die_x1 - $x1}]
            set east_x [expr {min($east_x, $x1)}]
            set edge east
        }
        result [expr {$gap >= $edge_tolerance && $gap <= $max_port_channel + $edge_tolerance}] outline \
            [format "%s %.2f um in from the %s edge, port channel of at most %.1f um" [$inst getName] $gap $edge $max_port_channel]
    }

    proc port_path_buffer {inst} {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                return 1
            }
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isBlock]} {
                    return 1
                }
            }
        }
        return 0
    }

    set strays {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [is_physical $inst]} {
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {($x0 < $west_x || $x1 > $east_x) && ![port_path_buffer $inst]} {
            lappend strays [$inst getName]
        }
    }
    result [expr {[llength $strays] == 0}] outline "[llength $strays] cells in the port channels off the port paths [lrange $strays 0 4]"

    # Once the ports are buffered, each core and mesh port drives or
    # takes exactly one buffer, which stands in the channel of its edge.
    if {$stage ne "floorplan"} {
        set unbuffered {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![regexp {^(core|mesh)\d_} $name -> kind]} {
                continue
            }
            set iterms [[$bterm getNet] getITerms]
            set inst   [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend unbuffered $name
                continue
            }
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {($kind eq "core" && $x1 > $west_x) || ($kind eq "mesh" && $x0 < $east_x)} {
                lappend unbuffered $name
            }
        }
        result [expr {[llength $unbuffered] == 0}] outline \
            "[llength $unbuffered] core and mesh ports without a buffer of their own in the channel [lrange $unbuffered 0 4]"
    }

    set slices [lsort -real -decreasing -index 0 $slices]
    set names  [lmap entry $slices {lindex $entry 2}]
    result [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3}}] outline "slices from north to south: $names"
    for {set index 1} {$index < [llength $slices]} {incr index} {
        set gap [expr {[lindex $slices [expr {$index - 1}] 0] - [lindex $slices $index 1]}]
        result [expr {$gap <= $max_channel}] outline [format "channel above %s %.1f um" [lindex $slices $index 2] $gap]
    }
}

# --------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------

if {$stage eq "place"} {
    # Trace each chain from its scan input to a scan output. Between
    # two links only buffers and inverters may stand, and a link must
    # feed exactly one scan input.
    proc chain_successors {net} {
        set found {}
        set front [list $net]
        for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set pin  [[$iterm getMTerm] getName]
                    if {$pin eq "SI"} {
                        lappend found [list flop $inst]
                    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        set out [output_net $inst]
                        if {$out ne "NULL"} {
                            lappend next $out
                        }
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                        lappend found [list port $bterm]
                    }
                }
            }
            set front $next
        }
        return $found
    }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    set on_chain [dict create]
    set chains 0
    set broken {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} {
            continue
        }
        set net    [$bterm getNet]
        set length 0
        set ends   ""
        while {$net ne "NULL"} {
            set next [chain_successors $net]
            if {[llength $next] > 1} {
                lappend broken "[$bterm getName] branches at [$net getName]"
                break
            }
            if {[llength $next] == 0} {
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set ends [$object getName]
                break
            }
            if {[dict exists $on_chain [$object getName]]} {
                lappend broken "[$bterm getName] loops at [$object getName]"
                break
            }
            dict set on_chain [$object getName] [$bterm getName]
            incr length
            set net [output_net $object]
        }
        if {$ends ne "" && $length > 0} {
            incr chains
            puts "INFO scan: [$bterm getName] to $ends, $length flops"
        } elseif {$length > 0} {
            lappend broken "[$bterm getName] stops after $length flops"
        }
    }
    result [expr {[llength $broken] == 0}] scan "[llength $broken] broken chains [lrange $broken 0 2]"
    result [expr {$chains == [dict get $scan_chain_count $level]}] scan \
        "$chains chains through the level's own flops, [dict get $scan_chain_count $level] planned"

    # At the top, the partitions' chains pass from a top scan input to
    # a top scan output through each partition.
    if {$level eq "zingel_cds"} {
        set passing 0
        foreach inst $blocks {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![string match scan_in* $pin] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set out [$inst findITerm [string map {scan_in scan_out} $pin]]
                set to_port [expr {$out ne "NULL" && [$out getNet] ne "NULL"
                    && [llength [lsearch -all -index 0 [chain_successors [$out getNet]] port]] == 1}]
                set net [$iterm getNet]
                for {set depth 0} {$depth < 64 && [llength [$net getBTerms]] == 0} {incr depth} {
                    set driver NULL
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                        break
                    }
                    set net [[$driver findITerm A] getNet]
                }
                set from_port [expr {[llength [$net getBTerms]] == 1 && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]}]
                if {$to_port && $from_port} {
                    incr passing
                } else {
                    lappend broken "[$inst getName]/$pin is not joined to the top's scan ports"
                }
            }
        }
        puts "INFO scan: $passing chains pass through the partitions"
        result [expr {$chains + $passing == 8}] scan "[expr {$chains + $passing}] chains in all, 8 planned"
    }

    set off_chain {}
    set plain_flops {}
    set skipped_on {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set skip   0
        foreach pattern $scan_skip {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {[string match SDFH* $master] && ![string match spare_* $name] && ![dict exists $on_chain $name]} {
            lappend off_chain $name
        }
        if {[string match DFFHQN* $master] && !$skip} {
            lappend plain_flops $name
        }
        if {$skip && [dict exists $on_chain $name]} {
            lappend skipped_on $name
        }
    }
    result [expr {[llength $off_chain] == 0}] scan "[llength $off_chain] scan flops off every chain [lrange $off_chain 0 4]"
    result [expr {[llength $plain_flops] == 0}] scan "[llength $plain_flops] flops left without scan [lrange $plain_flops 0 4]"
    result [expr {[llength $skipped_on] == 0}] scan "[llength $skipped_on] synchronizer first stages on a chain [lrange $skipped_on 0 4]"

    # scan_en: the port drives a bounded number of pins, and every SE
    # pin is reached from it through buffers.
    set enable [$block findBTerm $scan_enable]
    set fanout [llength [[$enable getNet] getITerms]]
    result [expr {$fanout <= $scan_fanout}] scan "scan_en port drives $fanout pins, at most $scan_fanout"
    set unreached 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm SE] getNet]
        set inverted 0
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                break
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                set net NULL
                break
            }
            if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne $scan_enable || $inverted} {
            incr unreached
        }
    }
    result [expr {$unreached == 0}] scan "$unreached SE pins not driven true from $scan_enable"
}

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

puts "check_floorplan $level $stage: $misses misses"
exit [expr {$misses > 0}]
