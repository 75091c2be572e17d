# ==============================================================
# eco_times.tcl   Base timing at the edges of a patch cone
# ==============================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/eco.tcl

eco_open_base

# Without a patch, the worst setup slack at the slow corner of every
# net that a cell drives, at its driver. With one, the arrival of each
# base net that the cone reads, at its driver, and the required time
# of each base pin that it drives.
set out [open $::env(ECO_TIMES) w]
if {![info exists ::env(ECO_PATCH)]} {
    foreach net [get_nets *] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < 1e6} {
                puts $out "slack [get_full_name $net] $slack"
            }
        }
    }
} else {
    set file [open $::env(ECO_TIMES_NETS)]
    foreach net [split [string trim [read $file]] "\n"] {
        set pins [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"]
        if {![llength $pins]} {
            error "eco: base net $net has no driver to time"
        }
        puts $out "arrival $net [get_property [lindex $pins 0] arrival_max]"
    }
    close $file

    source $::env(ECO_PATCH)
    foreach entry $eco_endpoints {
        lassign $entry inst_name pin net
        set base_pin [get_pins $inst_name/$pin]
        puts $out "required $net [expr {[get_property $base_pin arrival_max] + [get_property $base_pin slack_max]}]"
    }
}
close $out
