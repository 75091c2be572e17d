# ==============================================================
# top_corners.tcl   Two-corner sessions with the partitions' views
# ==============================================================

source $flow_dir/common/corners.tcl

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

# The partitions' views of each corner are read beside the kit's, so
# that the tree and the repairs see their pins' timing and their
# clock insertion.
proc flow_read_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [kit_libs $corner] {
            read_liberty -corner $corner $lib
        }
        dict for {name dir} [flow_partition_views] {
            read_liberty -corner $corner $dir/$name.$corner.lib
        }
    }
}

# --------------------------------------------------------------
# Constraints behind the tree
# --------------------------------------------------------------

# Through the partitions' views the top could spend on frst_sync_n
# and the ctl_ pins whatever slack lies inside a partition, while the
# partitions' SDC leaves the top only its outside budget. Behind the
# tree these sessions hold each such path, from its launching clock
# pin, to that budget. The view's setup time at the pin is added back,
# since a path delay still counts it. The sign-off SDC is unchanged.
proc flow_built_constraints {} {
    set ::clock_tree_built 1
    flow_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
    foreach inst [flow_macros] {
        foreach pattern $::control_pins {
            foreach pin [get_pins -quiet [$inst getName]/$pattern] {
                set end [lindex [find_timing_paths -to $pin -path_delay max] 0]
                if {$end ne ""} {
                    set setup [expr {[$end margin] * 1e12}]
                    set_max_delay -ignore_clock_latency [expr {$::control_budget + $setup}] -to $pin
                }
            }
        }
    }
    set kept [flow_hold_kept]
    if {[llength $kept]} {
        set_false_path -hold -to $kept
    }
    flow_hold_inputs
}
