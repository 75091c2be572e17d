# ==============================================================
# floorplan.tcl   Top die, partition stack, spine and pins
# ==============================================================

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# The slices fill the west side and the mesh port unit the east
# side, each flush with the die. The spine column between them holds
# the top's own logic, so the die width follows from the partitions.
set dbu     [flow_dbu]
set slices  [flow_macros pair_slice]
set mesh    [lindex [flow_macros mesh_port_unit] 0]
set slice_w [expr {double([[[lindex $slices 0] getMaster] getWidth]) / $dbu}]
set slice_h [expr {double([[[lindex $slices 0] getMaster] getHeight]) / $dbu}]
set mesh_w  [expr {double([[$mesh getMaster] getWidth]) / $dbu}]
set mesh_h  [expr {double([[$mesh getMaster] getHeight]) / $dbu}]

set sites   [expr {int(ceil(($slice_w + $spine_width + $mesh_w) / $kit_site_width - 1e-6))}]
set width   [expr {$sites * $kit_site_width}]
set height  [expr {round($die_height / $kit_row_height) * $kit_row_height}]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $kit_site
source $kit_tracks
set_routing_layers -signal $route_min-$route_max -clock $clock_route_min-$route_max

# --------------------------------------------------------------
# Partitions
# --------------------------------------------------------------

# Slice 0 is at the north. The stack and the mesh port unit start at
# the north edge, so mesh port p stays level with slice p, and the
# rows left over lie at the south end of the spine.
foreach slice $slices {
    regexp {(\d+)$} [$slice getName] -> pair
    set y [expr {$height - ($pair + 1) * $slice_h}]
    place_macro -macro_name [$slice getName] -location [list 0 $y] -orientation R0 -exact
    $slice setPlacementStatus FIRM
}
place_macro -macro_name [$mesh getName] -location [list [expr {$width - $mesh_w}] [expr {$height - $mesh_h}]] \
    -orientation R0 -exact
$mesh setPlacementStatus FIRM

# --------------------------------------------------------------
# Pins facing the partitions
# --------------------------------------------------------------

# Each core and mesh port takes the place, layer and size of the
# partition pin behind it, so the two shapes meet across the edge.
# The pin is drawn in odb, as place_pin moves any pin off a macro's
# obstruction, and these stand over the partitions by intent.
proc pin_behind {name inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "floorplan: $name has no pin $pin on [$inst getName]"
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box   [$iterm getBBox]
    set bterm [[flow_block] findBTerm $name]
    set bpin  [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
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
set spine_x0 [format %.3f [expr {$slice_w + $macro_halo}]]
set spine_x1 [format %.3f [expr {$width - $mesh_w - $macro_halo}]]
set_io_pin_constraint -pin_names $north -region top:$spine_x0-$spine_x1
