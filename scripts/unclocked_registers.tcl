# ==============================================================
# unclocked_registers.tcl   Registers a timer sees no clock edge at
# ==============================================================

# Counts the register clock pins of one delivered level that carry no
# rising edge of CLOCK at the slow corner, once the delivered SDC is
# read. It measures what a timer leaves untimed in a mode; it judges
# nothing, and stops if the level has no register at all.

source [file dirname [info script]]/handoff_session.tcl

set clock $::env(CLOCK)

session_open
session_parasitics
session_constraints $::env(SDC)

set total 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
    incr total
    sta::redirect_string_begin
    report_arrival -scene slow $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r -?\[0-9.\]+" $text]} {
        incr unclocked
    }
}
if {!$total} {
    error "unclocked_registers: $::env(NETLIST) has no register clock pin"
}
puts "unclocked_registers: $unclocked of $total register clock pins carry no rising $clock edge"
