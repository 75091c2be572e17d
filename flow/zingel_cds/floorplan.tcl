# ==============================================================
# floorplan.tcl   Top die, partition stack, spine and pins
# ==============================================================

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# The slices fill the west side and the mesh port unit the east
# side, each behind a port channel along the die edge. The die width
# follows from its height and aspect, and the spine column between
# the partitions, which holds the top's own logic, takes the rest.
set dbu     [flow_dbu]
set slices  [flow_macros pair_slice]
set mesh    [lindex [flow_macros mesh_port_unit] 0]
set slice_w [expr {double([[[lindex $slices 0] getMaster] getWidth]) / $dbu}]
set slice_h [expr {double([[[lindex $slices 0] getMaster] getHeight]) / $dbu}]
set mesh_w  [expr {double([[$mesh getMaster] getWidth]) / $dbu}]
set mesh_h  [expr {double([[$mesh getMaster] getHeight]) / $dbu}]

set height  [expr {round($die_height / $kit_row_height) * $kit_row_height}]
set sites   [expr {int(floor($height / $die_aspect / $kit_site_width + 1e-6))}]
set width   [expr {$sites * $kit_site_width}]
set spine_w [expr {$width - $slice_w - $mesh_w - 2 * $port_channel}]
if {$spine_w < $spine_min_width} {
    error [format "floorplan: spine column %.2f um wide, below %.1f um" $spine_w $spine_min_width]
}
puts [format "floorplan: die %.3f by %.3f um (%.3f to 1), spine column %.2f um" \
    $width $height [expr {$height / $width}] $spine_w]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $kit_site
source $kit_tracks
set_routing_layers -signal $route_min-$route_max -clock $clock_route_min-$route_max

# --------------------------------------------------------------
# Partitions
# --------------------------------------------------------------

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# Slice 0 is at the north and the stack starts at the north edge,
# which leaves the spare rows at the south end of the spine. A
# partition's side pins lie on its own M4 and M6 tracks, so each
# partition's origin is put on a multiple of both layers' pitch
# (0.192 um), which keeps those pins on the top's tracks. The slices
# then stand one pitch step apart, 0.13 um, and nothing routes there.
set tech  [[ord::get_db] getTech]
set pitch 1
foreach layer $pin_layers_side {
    lassign [[[flow_block] findTrackGrid [$tech findLayer $layer]] getGridPatternY 0] origin count step
    set pitch [expr {$pitch * $step / [gcd $pitch $step]}]
}
set pitch      [expr {double($pitch) / $dbu}]
set slice_step [expr {ceil($slice_h / $pitch - 1e-6) * $pitch}]
set top_y      [expr {floor(($height - $slice_h) / $pitch + 1e-6) * $pitch}]

foreach slice $slices {
    regexp {(\d+)$} [$slice getName] -> pair
    set y [expr {$top_y - $pair * $slice_step}]
    place_macro -macro_name [$slice getName] -location [list $port_channel $y] -orientation R0 -exact
    $slice setPlacementStatus FIRM
}

# Mesh port p stays level with slice p. The mesh port unit's port
# bands are each one slice high while the slices stand a pitch step
# apart, so it is set where its bands are off their slices by as much
# one way as the other.
set mesh_y [expr {$top_y - 1.5 * $slice_step - $mesh_h + 2.5 * $slice_h}]
set mesh_y [expr {min(round($mesh_y / $pitch), floor(($height - $mesh_h) / $pitch + 1e-6)) * $pitch}]
place_macro -macro_name [$mesh getName] -location [list [expr {$width - $mesh_w - $port_channel}] $mesh_y] \
    -orientation R0 -exact
$mesh setPlacementStatus FIRM

# --------------------------------------------------------------
# Reset synchronizer and mode controllers
# --------------------------------------------------------------

set spine_x0 [expr {$port_channel + $slice_w + $macro_halo}]
set spine_x1 [expr {$width - $port_channel - $mesh_w - $macro_halo}]

proc named_cells {pattern} {
    set found {}
    foreach inst [[flow_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The scan stage replaces each flop by its scan twin, which would take
# it out of its fence, so fenced flops are swapped here the same way.
proc scan_twin {inst} {
    set name [$inst getName]
    if {![regsub {^DFFHQN(x[0-9])} [[$inst getMaster] getName] {SDFH\1} master]} {
        return $inst
    }
    set block [flow_block]
    set twin  [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect [[$block findBTerm $::scan_enable] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    return $twin
}

# The partitions' frst_sync_n pins get a driver of their own, a copy
# of the gate that drives the top's frst_sync_n net, so that the
# top's own synchronous resets do not put them deep in a buffer tree.
set reset_pins {}
foreach inst [concat $slices [list $mesh]] {
    lappend reset_pins [$inst findITerm frst_sync_n]
}
set reset_net [[lindex $reset_pins 0] getNet]
set driver    NULL
foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
    error "floorplan: frst_sync_n is not driven by a gate that can be copied"
}
set copy [odb::dbInst_create [flow_block] [$driver getMaster] frst_sync_partition_driver]
set partition_net [odb::dbNet_create [flow_block] frst_sync_partition_n]
foreach iterm [$driver getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
        [$copy findITerm $pin] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm $pin] connect $partition_net
    }
}
foreach iterm $reset_pins {
    $iterm disconnect
    $iterm connect $partition_net
}

# frst_sync_n and the ctl_ inputs have the partitions' shortest outside
# budget. The fclk reset synchronizer and the mode controllers are
# fenced in the spine column midway between the lowest and highest of
# the five frst_sync_n pins, which leaves each partition pin within
# about 120 um. A controller level with its own pair would be 240 um
# from the AHB-Lite port, whose write data it decodes in the same
# cycle. The fence steers global placement only and is removed after
# it.

set heights {}
foreach iterm $reset_pins {
    set box [$iterm getBBox]
    lappend heights [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}
set control_y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
set members   [concat [named_cells u_frst_sync.*] [list $copy $driver]]
foreach inst [named_cells u_mode*] {
    lappend members [scan_twin $inst]
}

lassign $control_fence_size fence_w fence_h
set fence_x [flow_snap [expr {($spine_x0 + $spine_x1 - $fence_w) / 2}] $kit_site_width]
set fence_y [flow_snap [expr {$control_y - $fence_h / 2}] $kit_row_height]
set region  [odb::dbRegion_create [flow_block] control_fence]
odb::dbBox_create $region [expr {round($fence_x * $dbu)}] [expr {round($fence_y * $dbu)}] \
    [expr {round(($fence_x + $fence_w) * $dbu)}] [expr {round(($fence_y + $fence_h) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region control_fence]
foreach inst $members {
    $group addInst $inst
}
puts [format "floorplan: control fence holds %d cells at (%.1f, %.1f)" [llength $members] $fence_x $fence_y]

# --------------------------------------------------------------
# Pins facing the partitions
# --------------------------------------------------------------

# Each core and mesh port takes the layer, height and level of the
# partition pin behind it, on the die edge that the partition faces,
# so the two meet straight across the port channel. With no channel
# the shapes coincide. The pin is drawn in odb, as place_pin moves
# any pin off a macro's obstruction.
proc pin_behind {name inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "floorplan: $name has no pin $pin on [$inst getName]"
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box   [$iterm getBBox]
    set die   [[flow_block] getDieArea]
    set x0    [$box xMin]
    set x1    [$box xMax]
    if {$x0 - [$die xMin] < [$die xMax] - $x1} {
        set x1 [expr {$x1 - $x0 + [$die xMin]}]
        set x0 [$die xMin]
    } else {
        set x0 [expr {$x0 + [$die xMax] - $x1}]
        set x1 [$die xMax]
    }
    set bterm [[flow_block] findBTerm $name]
    set bpin  [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$shape getTechLayer] $x0 [$box yMin] $x1 [$box yMax]
    $bpin setPlacementStatus FIRM
}

set north {}
foreach name [flow_ports *] {
    if {[regexp {^core(\d)_(.+)$} $name -> core rest]} {
        set slice [[flow_block] findInst u_slice[expr {$core / 2}]]
        pin_behind $name $slice core[expr {$core % 2}]_$rest
    } elseif {[regexp {^mesh\d_} $name]} {
        pin_behind $name $mesh $name
    } else {
        lappend north $name
    }
}

# --------------------------------------------------------------
# North pins
# --------------------------------------------------------------

# AHB-Lite, safety island, clock, reset, test and scan pins stand on
# the north edge of the spine column, above the mode controller,
# registers and fault aggregator.
set_io_pin_constraint -pin_names $north -region top:[format %.3f $spine_x0]-[format %.3f $spine_x1]
