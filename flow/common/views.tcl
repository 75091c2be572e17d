# ==============================================================
# views.tcl   Abstract and timing views of a routed partition
# ==============================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/corners.tcl

set corner $::env(CORNER)
set views  $build_dir/views
set final  $build_dir/final
file mkdir $views

# --------------------------------------------------------------
# One corner alone
# --------------------------------------------------------------

# With several corners loaded, every view takes the slow corner's
# clock-to-output, so each corner is written in a session of its own.
flow_read_libs $corner
read_db $final/$design.odb

# The clock port's driving cell would be counted into every arc of
# the model, so the views are timed from the SDC without it.
set source [open $::env(SDC)]
set text   [read $source]
close $source
set plain [open $views/$design.$corner.sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
        puts $plain $line
    }
}
close $plain

# The SPEF is read before the SDC, so that the port budgets take the
# reference register from extracted arrivals, and again after it,
# since a load set later is timed wrongly until then.
source $kit_wire_rc
read_spef $final/$design.spef
set ::clock_tree_built 1
read_sdc $views/$design.$corner.sdc
set_propagated_clock [all_clocks]
read_spef $final/$design.spef

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $views/$design.$corner.lib

# The model gives the earliest register's insertion. The spread of the
# registers' arrivals behind the clock port goes beside it, for a top
# that balances a partition on its mean arrival instead.
set spread [open $views/$design.$corner.clock w]
dict for {scene entry} [flow_clock_spread $clock_name] {
    lassign $entry count low mean high
    puts $spread [format "registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" $count $low $mean $high]
}
close $spread
report_clock_latency -digits 1 > $build_dir/reports/views.$corner.latency.rpt
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
