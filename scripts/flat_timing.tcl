# ==============================================================
# flat_timing.tcl   Flat timing across the hierarchy
# ==============================================================

set root   [file normalize [file dirname [info script]]/..]
set top    $::env(TOP)
set mode   $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

source $root/flow/common/kit.tcl

# The router reads LEF and links the hierarchy on request. OpenSTA,
# which stands in as a second timer, has neither command nor flag.
set router [expr {[info commands read_lef] ne ""}]
if {$router} {
    set_thread_count 2
}

# --------------------------------------------------------------
# Netlists and libraries
# --------------------------------------------------------------

if {$router} {
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    read_lef $kit_sram_lef
}
foreach lib [kit_libs $corner] {
    read_liberty $lib
}

# The partitions' netlists define their modules, so the top links
# through them instead of through their timing views.
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
if {$router} {
    link_design -hier $top
} else {
    link_design $top
}

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------

puts "flat: parasitics $::env(PARASITICS)"
foreach {path spef} $::env(SPEFS) {
    if {![file exists $spef]} {
        error "flat: no parasitics file $spef"
    }
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# Port budgets count from the mean arrival of a built tree, which the
# placed trial does not have yet.
set ::clock_tree_built $::env(CLOCK_TREE)
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} reason]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error "flat: $::env(SDC): $reason"
}
if {[regexp -line {not found|does nothing} $messages]} {
    error "flat: $::env(SDC) names objects that the flat netlist lacks"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------
# Slack
# --------------------------------------------------------------

set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set file [open $report w]
foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set slack [worst_slack -$delay]
    puts [format "flat: %s %s %s %.1f" $mode $corner $check $slack]
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count 5 -digits 1
    puts $file [sta::redirect_string_end]
}
close $file
puts "flat: done"

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

if {[info exists ::env(BUDGETS)]} {
    source $root/scripts/port_budgets.tcl
}
