# ==============================================================
# global.tcl   Global placement stage and scan stitch
# ==============================================================

source [file dirname [info script]]/setup.tcl
flow_open scan

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------

# Every switching port gets its own buffer, so that no two ports
# share a net. Nets that pass straight from a top port to a
# partition pin keep no buffer and stay untouched by repair.
foreach pattern $port_feedthrough {
    foreach name [flow_ports $pattern] {
        set_dont_touch [get_nets -of_objects [get_ports $name]]
    }
}
buffer_ports -inputs -outputs

# scan_en reaches every scan flop. The port's fanout is held low,
# so that the repairs build a buffer tree under it.
set_max_fanout $scan_fanout [get_ports $scan_enable]

# --------------------------------------------------------------
# First placement
# --------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# Partial blockages guide global placement only. The detailed placer
# reads the taps and row ends under them as faults, so they go now.
foreach blockage [[flow_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# --------------------------------------------------------------
# Scan chains and electrical repair
# --------------------------------------------------------------

source $flow_dir/common/stitch.tcl

estimate_parasitics -placement
repair_design

# --------------------------------------------------------------
# Save
# --------------------------------------------------------------

flow_hook global
source $flow_dir/common/guards.tcl
flow_save global 1
