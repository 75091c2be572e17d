# ==============================================================
# floorplan.tcl   Pair slice outline, SRAM row and pins
# ==============================================================

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# The height is one quarter of the top's slice stack. The width is
# the one frozen with the RTL, which the netlist of that time gave at
# the target utilization.
set rows   [expr {round($core_height / $kit_row_height)}]
set height [expr {$rows * $kit_row_height}]
set width  [expr {$core_sites * $kit_site_width}]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $kit_site
source $kit_tracks
set_routing_layers -signal $route_min-$route_max -clock $clock_route_min-$route_max

# --------------------------------------------------------------
# SRAM row
# --------------------------------------------------------------

# Four buffer SRAMs side by side in the middle, pin edge west, each
# with its pin channel on the west. The row sits on a 4.32 um step so
# that the M4 pins land on M4 tracks and the rails keep their order.
set srams      [flow_macros $sram_master]
set dbu        [flow_dbu]
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_tall  [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set row_width  [expr {[llength $srams] * ($sram_pin_channel + $sram_width)}]
set row_x      [expr {($width - $row_width) / 2.0}]
set row_y      [flow_snap [expr {($height - $sram_tall) / 2.0}] 4.32]

set index 0
foreach sram $srams {
    set x [flow_snap [expr {$row_x + $sram_pin_channel + $index * ($sram_pin_channel + $sram_width)}] $kit_site_width]
    place_macro -macro_name [$sram getName] -location [list $x $row_y] -orientation $sram_orient -exact
    $sram setPlacementStatus FIRM
    incr index
}

# --------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------

source $flow_dir/common/keepouts.tcl

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Core ports face the cluster on the west edge. All other ports
# face the spine on the east edge, as the slice stack leaves no
# north or south edge open.
set west_pins [concat [flow_ports core0_*] [flow_ports core1_*]]
set east_pins {}
foreach name [flow_ports *] {
    if {$name ni $west_pins} {
        lappend east_pins $name
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
