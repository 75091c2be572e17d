# ==============================================================
# views.tcl   Abstract and timing views of a placed partition
# ==============================================================

source [file dirname [info script]]/setup.tcl

set corner $::env(CORNER)
set views  $build_dir/views
file mkdir $views

flow_read_libs $corner
read_db $build_dir/place.odb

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
read_sdc $views/$design.$corner.sdc
source $kit_wire_rc
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/$design.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
