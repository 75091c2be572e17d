# ==============================================================
# handoff_session.tcl   Timing session of one hand-off level
# ==============================================================

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

set level   $::env(LEVEL)
set corners {slow typical fast}

# --------------------------------------------------------------
# Libraries and netlist
# --------------------------------------------------------------

# PARTITIONS holds NAME:FOLDER pairs, each folder with NAME.CORNER.lib.
proc session_open {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [kit_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach entry $::env(PARTITIONS) {
            lassign [split $entry :] name folder
            read_liberty -corner $corner $folder/$name.$corner.lib
        }
    }
    read_verilog $::env(NETLIST)
    link_design $::level
}

# An empty SPEF leaves the wires ideal, as in the bad-input case.
proc session_parasitics {} {
    if {$::env(SPEF) eq ""} {
        puts "session: no parasitics, wires are ideal"
        return
    }
    if {![file exists $::env(SPEF)]} {
        error "session: no parasitics file $::env(SPEF)"
    }
    read_spef $::env(SPEF)
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# A line that names nothing in the netlist would silently drop its
# constraint, so it stops the session. OpenSTA's with_output_to_variable
# runs its script outside the caller and swallows errors, so the
# messages are taken with the redirect that both tools share.
proc session_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} reason options]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        return -options $options $reason
    }
    if {![llength [all_clocks]]} {
        error "session: $sdc defines no clock"
    }
    set faults [regexp -all -line {not found|does nothing} $messages]
    if {$faults} {
        error "session: $faults lines of $sdc match nothing"
    }
}

# --------------------------------------------------------------
# Figures
# --------------------------------------------------------------

# Worst setup and hold slack of each corner, in the libraries' unit
# (ps). A check with no timed path is written as none.
proc session_slacks {file} {
    set out [open $file w]
    puts $out "corner setup hold"
    foreach corner $::corners {
        set row [list $corner]
        foreach delay {max min} {
            set slack [worst_slack -corner $corner -$delay]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                lappend row [format %.3f $slack]
            } else {
                lappend row none
            }
        }
        puts $out [join $row " "]
    }
    close $out
}
