# ==============================================================
# handoff_sdc.tcl   Standalone SDC of a routed level
# ==============================================================

source [file dirname [info script]]/handoff_session.tcl
set_thread_count $::env(THREADS)

set sdc [file normalize $::env(SDC)]
set out $::env(OUT)

# --------------------------------------------------------------
# Session as the views are timed
# --------------------------------------------------------------

# The parasitics are read ahead of the SDC, so that the port budgets
# take their reference register from extracted arrivals, and again
# behind it, because a load set later is timed wrongly until then.
session_open
session_parasitics
set ::clock_tree_built 1
session_constraints $sdc
session_parasitics

# --------------------------------------------------------------
# Clock gates' test pins
# --------------------------------------------------------------

# OpenSTA passes no rising edge through a clock gate whose test enable
# is held at 1, and leaves every register behind it untimed. A port
# held at 1 that reaches such pins through buffers and inverters keeps
# its value, inverted where it must be, on every other pin that it
# reaches, and the gates' test pins are left free. The gates then pass
# the clock in any timer, and the only checks added are those of the
# gates' enables.
proc gate_test_pins {} {
    set pins {}
    foreach lib [kit_libs slow] {
        set channel [open $lib]
        if {[string match *.gz $lib]} {
            zlib push gunzip $channel
        }
        set cell ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
                set pin ""
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
            } elseif {[regexp {clock_gate_test_pin\s*:\s*true} $line] && $cell ne "" && $pin ne ""} {
                dict set pins $cell/$pin 1
            }
        }
        close $channel
    }
    return [dict keys $pins]
}

proc case_leaves {net value} {
    set leaves {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance liberty_cell]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            set next $value
        } elseif {$cell ne "" && [get_property $cell is_inverter]} {
            set next [expr {1 - $value}]
        } else {
            lappend leaves [list $pin $value]
            continue
        }
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            lappend leaves {*}[case_leaves [get_nets -of_objects $output] $next]
        }
    }
    return $leaves
}

proc pin_is_one {pin} {
    sta::redirect_string_begin
    report_constant $pin
    return [regexp -line {\s1\s*$} [sta::redirect_string_end]]
}

set test_pins [gate_test_pins]
if {![llength $test_pins]} {
    error "handoff_sdc: the libraries name no clock gate test pin"
}
set gates {}
set freed {}
foreach instance [get_cells *] {
    set cell [get_property $instance liberty_cell]
    if {$cell eq ""} {
        continue
    }
    foreach name $test_pins {
        lassign [split $name /] master port
        if {[get_name $cell] eq $master} {
            foreach pin [get_pins -of_objects $instance -filter "lib_pin_name == $port"] {
                dict set gates [get_full_name $pin] $pin
            }
        }
    }
}

write_sdc $::env(RAW)
set source [open $::env(RAW)]
set cases [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]$} [read $source]]
close $source
foreach {line value port} $cases {
    if {$value ne "1"} {
        continue
    }
    set kept {0 {} 1 {}}
    set released 0
    foreach leaf [case_leaves [get_nets $port] $value] {
        lassign $leaf pin level
        if {$level == 1 && [dict exists $gates [get_full_name $pin]]} {
            incr released
        } else {
            dict lappend kept $level $pin
        }
    }
    if {!$released} {
        continue
    }
    unset_case_analysis [get_ports $port]
    set count 0
    foreach level {0 1} {
        set pins [dict get $kept $level]
        if {[llength $pins]} {
            set_case_analysis $level $pins
            incr count [llength $pins]
        }
    }
    lappend freed "$port $released $count"
    puts "handoff_sdc: $port held on $count pins, $released clock gate test pins left free"
}
set held 0
dict for {name pin} $gates {
    if {[pin_is_one $pin]} {
        incr held
    }
}
if {$held} {
    error "handoff_sdc: $held of [dict size $gates] clock gate test pins are still held at 1"
}

session_slacks $::env(FIGURES)
write_sdc $::env(RAW)

# --------------------------------------------------------------
# Delivered file
# --------------------------------------------------------------

# The driving cell keeps its cell and pin but drops the library name,
# which is that of the slow corner and would leave the cell unknown
# in a session of another corner.
set source [open $::env(RAW)]
set body {}
foreach line [split [read $source] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {[string match set_driving_cell* $line]} {
        regsub {\s-library\s+\S+} $line {} line
    }
    lappend body $line
}
close $source

set notes {}
foreach entry $freed {
    lassign $entry port released kept
    if {$kept} {
        set held "is set on the $kept pins that it reaches other than"
    } else {
        set held "is left out, since it reaches nothing but"
    }
    set gates [expr {$released == 1 ? "1 clock gate" : "$released clock gates"}]
    lappend notes "#" \
        "# The case analysis on $port $held" \
        "# the test enables of $gates. These are left free, so that every" \
        "# timer passes the clock through the gates."
}

set name [file tail $out]
set rule "# [string repeat = 62]"
set text [join [list \
    $rule \
    "# $name   Standalone constraints, generated" \
    $rule \
    "" \
    "# Generated by scripts/handoff_sdc.tcl from" \
    [format "#   %-12s %s" constraints $::env(SDC_LABEL)] \
    [format "#   %-12s sha256 %s" "" $::env(SDC_SUM)] \
    [format "#   %-12s %s" netlist $::env(NETLIST)] \
    [format "#   %-12s sha256 %s" "" $::env(NETLIST_SUM)] \
    [format "#   %-12s %s" parasitics [expr {$::env(SPEF) eq "" ? "none, wires ideal" : $::env(SPEF)}]] \
    [format "#   %-12s sha256 %s" "" $::env(SPEF_SUM)] \
    [format "#   %-12s %s" commit $::env(COMMIT)] \
    "#" \
    "# Port delays count from the register clock pin that lies nearest" \
    "# the mean clock arrival at the slow, typical and fast corners, as" \
    "# the committed constraints ask once the clock tree is built. Clocks" \
    "# are propagated. Change the committed constraints, not this file." \
    {*}$notes \
    "" \
    {*}$body] \n]

# --------------------------------------------------------------
# Plain SDC only
# --------------------------------------------------------------

# The file must hold no trace of the helper, and every port delay must
# have been resolved to a reference pin.
foreach pattern {{\ysource\y} at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built} {
    if {[regexp -line "^\[^#\].*$pattern" $text]} {
        error "handoff_sdc: the written constraints still hold '$pattern'"
    }
}
# An asynchronous input that the constraints bound with set_max_delay
# keeps a plain delay on its clock, which needs no reference pin.
set bounded {}
set in_bound 0
foreach line $body {
    if {[regexp {^set_max_delay\y} $line]} {
        set in_bound 1
    }
    if {$in_bound} {
        foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
            lappend bounded $port
        }
        set in_bound [regexp {\\$} $line]
    }
}
set delays 0
set unresolved 0
foreach line $body {
    if {[regexp {^set_(input|output)_delay\y} $line]} {
        incr delays
        if {[string match "*-reference_pin*" $line]} {
            continue
        }
        if {[regexp {get_ports \{([^\}]+)\}\]$} $line match port] && $port in $bounded} {
            continue
        }
        incr unresolved
    }
}
if {!$delays} {
    error "handoff_sdc: $sdc gave no port delay"
}
if {$unresolved} {
    error "handoff_sdc: $unresolved of $delays port delays have no reference pin"
}

set file [open $out w]
puts $file $text
close $file
puts "handoff_sdc: $name, $delays port delays, reference pins resolved"
