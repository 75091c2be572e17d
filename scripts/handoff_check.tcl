# ==============================================================
# handoff_check.tcl   Delivered SDC read without the helper
# ==============================================================

source [file dirname [info script]]/handoff_session.tcl
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

# --------------------------------------------------------------
# Session
# --------------------------------------------------------------

session_open
session_constraints $::env(SDC)

# Nothing may have brought the clock-arrival helper in, since the
# delivered file must stand without it.
foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $name] ne ""} {
        error "handoff_check: $name is defined after reading $::env(SDC)"
    }
}
if {[namespace exists ::clock_arrival]} {
    error "handoff_check: the helper's namespace exists after reading $::env(SDC)"
}

session_parasitics

# --------------------------------------------------------------
# Reference pins
# --------------------------------------------------------------

# A timer that sees no rising edge of the clock at a reference pin
# drops every port delay that counts from it, without a message. The
# timers differ here behind clock gates under case analysis, so each
# reference pin must carry the rising edge at every corner.
set source [open $::env(SDC)]
set references {}
foreach line [split [read $source] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> clock pin]} {
        dict set references "$clock $pin" 1
    }
}
close $source
set faults 0
foreach reference [dict keys $references] {
    lassign $reference clock pin
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        puts "handoff_check: reference pin $pin is not in the netlist"
        incr faults
        continue
    }
    foreach corner $corners {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 6 $object
        set text [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r -?\[0-9.\]+:-?\[0-9.\]+" $text]} {
            puts "handoff_check: reference pin $pin has no rising edge of $clock at the $corner corner, so its port delays are dropped"
            incr faults
        }
    }
}
if {$faults} {
    error "handoff_check: $faults reference pin and corner pairs lack the rising clock edge"
}
puts "handoff_check: [dict size $references] reference pins carry the rising clock edge at every corner"

# --------------------------------------------------------------
# Figures
# --------------------------------------------------------------

session_slacks $::env(FIGURES)
write_sdc $::env(DUMP)
puts "handoff_check: $::env(SDC) read, figures in $::env(FIGURES)"
