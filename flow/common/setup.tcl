# ==============================================================
# setup.tcl   Level settings, views and stage open and save
# ==============================================================

set flow_dir  [file normalize [file dirname [info script]]/..]
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set extra_layer_rc {}

source $flow_dir/common/kit.tcl
source $flow_dir/$level/settings.tcl

# A speed grade other than the first takes its own settings over these
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $flow_dir/$level/$::env(FLOW_GRADE).tcl
}

set_thread_count $threads
file mkdir $build_dir/reports

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

# Partition views come from views-LEVEL, as NAME.lef and NAME.CORNER.lib.
proc flow_partition_views {} {
    set views {}
    if {[info exists ::env(PARTITION_VIEWS)]} {
        foreach dir $::env(PARTITION_VIEWS) {
            lappend views [file tail [file dirname $dir]] $dir
        }
    }
    return $views
}

proc flow_read_libs {corner} {
    foreach lib [kit_libs $corner] {
        read_liberty $lib
    }
    dict for {name dir} [flow_partition_views] {
        read_liberty $dir/$name.$corner.lib
    }
}

proc flow_read_lefs {} {
    read_lef $::kit_tech_lef
    foreach lef $::kit_cell_lefs {
        read_lef $lef
    }
    read_lef $::kit_sram_lef
    dict for {name dir} [flow_partition_views] {
        read_lef $dir/$name.lef
    }
}

# A constraint that names nothing is a fault of the SDC, and stops
# the stage.
proc flow_constraints {} {
    with_output_to_variable messages {read_sdc $::env(SDC)}
    puts -nonewline $messages
    set faults [regexp -all -line {not found|does nothing} $messages]
    if {$faults} {
        error "constraints: $faults lines of $::env(SDC) match nothing"
    }
    source $::kit_wire_rc
    foreach {layer resistance capacitance} $::extra_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_dont_use $::kit_dont_use
}

# --------------------------------------------------------------
# Stage open and save
# --------------------------------------------------------------

proc flow_start {{corner slow}} {
    flow_read_lefs
    flow_read_libs $corner
    read_verilog $::env(NETLIST)
    link_design $::design
    flow_constraints
}

proc flow_open {stage {corner slow}} {
    flow_read_libs $corner
    read_db $::build_dir/$stage.odb
    flow_constraints
}

# The netlist of each stage, without taps, serves the equivalence
# check, and the DEF the sign-off command and the pictures.
proc flow_save {stage {def 0}} {
    global_connect
    write_db $::build_dir/$stage.odb
    write_verilog -remove_cells $::kit_tap_master $::build_dir/$stage.v
    if {$def} {
        write_def $::build_dir/$stage.def
    }
}

proc flow_hook {name} {
    set script $::flow_dir/$::level/$name.tcl
    if {[file exists $script]} {
        source $script
    }
}

# --------------------------------------------------------------
# Queries
# --------------------------------------------------------------

proc flow_block {} {
    return [ord::get_db_block]
}

proc flow_dbu {} {
    return [[flow_block] getDbUnitsPerMicron]
}

proc flow_macros {{master_pattern *}} {
    set found {}
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    set named {}
    foreach inst $found {
        lappend named [list [$inst getName] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Area in um2 of standard cells and of macros, taps and fill left out.
proc flow_netlist_area {} {
    set dbu  [flow_dbu]
    set cell 0.0
    set macro 0.0
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro [expr {$macro + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cell [expr {$cell + $area}]
        }
    }
    return [list $cell $macro]
}

proc flow_snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc flow_ports {pattern} {
    set names {}
    foreach bterm [[flow_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
