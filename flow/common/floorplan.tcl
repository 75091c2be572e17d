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

# Pins go in after the grid, so that they keep clear of its straps. A
# level that must keep a released layout's pins takes them from
# pin_file, and every signal pin must then stand where that file puts it.
proc flow_frozen_pin {name layer x0 y0 x1 y1} {
    set bterm [[flow_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: $::pin_file names $name, which the netlist has not"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

if {[info exists pin_file]} {
    source $flow_dir/$level/$pin_file
    set loose {}
    foreach bterm [[flow_block] getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose]} {
        error "floorplan: [llength $loose] pins are not in $pin_file, such as [lindex $loose 0]"
    }
    puts "floorplan: pins from $pin_file"
} else {
    place_pins \
        -hor_layers    $pin_layers_side \
        -ver_layers    $pin_layers_north \
        -min_distance  $pin_spacing \
        -min_distance_in_tracks \
        -corner_avoidance 0.5 \
        -write_pin_placement $build_dir/reports/pins.tcl
}

# --------------------------------------------------------------
# Report and save
# --------------------------------------------------------------

report_design_area
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
flow_save floorplan 1
