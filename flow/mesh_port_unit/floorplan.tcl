# ==============================================================
# floorplan.tcl   Mesh port unit column, remap SRAMs and pins
# ==============================================================

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# A full-height column as tall as the slice stack. The width is the
# one frozen with the RTL, which the netlist of that time gave at the
# target utilization.
set rows   [expr {round($core_height / $kit_row_height)}]
set height [expr {$rows * $kit_row_height}]
set width  [expr {$core_sites * $kit_site_width}]
set band   [expr {$height / 4.0}]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $kit_site
source $kit_tracks
set_routing_layers -signal $route_min-$route_max -clock $clock_route_min-$route_max

# --------------------------------------------------------------
# Remap SRAMs
# --------------------------------------------------------------

# Each SRAM belongs to the mesh port whose ports its read data
# reaches. The port is found by a walk forward from the SRAM's
# outputs, a few cells deep, counting the pair number of every
# mesh or spine port met.
proc sram_pair {sram} {
    set front {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    set seen  [dict create]
    set votes [dict create]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach bterm [$net getBTerms] {
                if {[regexp {^(?:mesh|s)(\d)_} [$bterm getName] -> pair]} {
                    dict incr votes $pair
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    if {[dict size $votes] == 0} {
        error "floorplan: [$sram getName] reaches no mesh or spine port"
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Each SRAM stands level with its port, centred in the column with
# its pin channel to the west. Its y sits on a 4.32 um step, as in
# the slice, so that the M4 pins land on tracks.
set dbu        [flow_dbu]
set srams      [flow_macros $sram_master]
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_tall  [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set sram_x     [flow_snap [expr {($width - $sram_width - $sram_pin_channel) / 2.0 + $sram_pin_channel}] $kit_site_width]
set placed     {}

foreach sram $srams {
    set pair [sram_pair $sram]
    if {$pair in $placed} {
        error "floorplan: two SRAMs reach mesh port $pair"
    }
    lappend placed $pair
    set y [flow_snap [expr {$height - ($pair + 0.5) * $band - $sram_tall / 2.0}] 4.32]
    place_macro -macro_name [$sram getName] -location [list $sram_x $y] -orientation $sram_orient -exact
    $sram setPlacementStatus FIRM
    puts "floorplan: [$sram getName] serves mesh port $pair"
}

# --------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------

source $flow_dir/common/keepouts.tcl

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Pair p's pins lie in the quarter of the column level with slice p,
# counted from the north: mesh port p on the east edge, the spine
# ports of slice p and the pair's control bits on the west edge.
for {set pair 0} {$pair < 4} {incr pair} {
    set low  [format %.3f [expr {$height - ($pair + 1) * $band}]]
    set high [format %.3f [expr {$height - $pair * $band}]]
    set west [flow_ports s${pair}_*]
    foreach name [concat [flow_ports ctl_*] [flow_ports sts_*]] {
        if {[string match "*\\\[$pair\\\]" $name]} {
            lappend west $name
        }
    }
    set_io_pin_constraint -pin_names [flow_ports mesh${pair}_*] -region right:$low-$high
    set_io_pin_constraint -pin_names $west -region left:$low-$high
}

# Clock, reset, test and scan pins face the mode controller at the
# north end of the spine.
set common {}
foreach name [flow_ports *] {
    if {![regexp {^(mesh\d|s\d|ctl|sts)_} $name]} {
        lappend common $name
    }
}
set_io_pin_constraint -pin_names $common -region left:[format %.3f [expr {$height - $control_pin_span}]]-[format %.3f $height]
