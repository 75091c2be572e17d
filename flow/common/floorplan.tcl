# ==============================================================
# floorplan.tcl   Floorplan stage: outline, macros, grid, pins
# ==============================================================

source [file dirname [info script]]/setup.tcl
flow_start

# --------------------------------------------------------------
# Outline, macros and keep-outs
# --------------------------------------------------------------

source $flow_dir/$level/floorplan.tcl

# --------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------

source $flow_dir/common/taps.tcl
if {[file exists $flow_dir/$level/grid.tcl]} {
    source $flow_dir/$level/grid.tcl
} else {
    source $flow_dir/common/grid.tcl
}

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Pins go in after the grid, so that they keep clear of its straps.
place_pins \
    -hor_layers    $pin_layers_side \
    -ver_layers    $pin_layers_north \
    -min_distance  $pin_spacing \
    -min_distance_in_tracks \
    -corner_avoidance 0.5 \
    -write_pin_placement $build_dir/reports/pins.tcl

# --------------------------------------------------------------
# Report and save
# --------------------------------------------------------------

report_design_area
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
flow_save floorplan 1
