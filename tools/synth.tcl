# ==============================================================
# synth.tcl   Synthesis of one level, driven by make
# ==============================================================

set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set threads $env(SYNTH_THREADS)

file mkdir $out/reports

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

# The first Liberty sets the time unit (ps), so the macro's view comes last
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------

set rtl_options [list -top $top]
foreach module $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

# --------------------------------------------------------------
# Register and design rules
# --------------------------------------------------------------

# Registers keep their RTL names and polarity so that the sign-off RTL
# check and the equivalence job can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# An instantiated clock gate whose enable is constant survives only under
# dont_touch, and the scan and tree steps expect every wrapper's gate.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# --------------------------------------------------------------
# Build
# --------------------------------------------------------------

synthesize -stages $out/stages

# --------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------

report_results                  > $out/reports/results.rpt
report_estimate -path_count 4   > $out/reports/estimate.rpt
report_checks -path_count 20    > $out/reports/paths.rpt
report_checks -path_count 200 -format end > $out/reports/endpoints.rpt
report_cell_usage               > $out/reports/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.rpt
write_netlist $out/$top.v

# --------------------------------------------------------------
# Cell counts by threshold voltage
# --------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0 other 0]
set usage [open $out/reports/cells.rpt]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavour]} {
    dict incr counts $flavour $count
  } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+fakeregfile_\S+$} $line -> count]} {
    dict incr counts other $count
  }
}
close $usage

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set summary [open $out/reports/summary.txt w]
puts $summary [format "%-12s %s" level $top]
puts $summary [format "%-12s %d" cells $cells]
puts $summary [format "%-12s %d" macros [dict get $counts other]]
foreach flavour {R L SL} {
  puts $summary [format "%-12s %d" "cells_$flavour" [dict get $counts $flavour]]
}
puts $summary [format "%-12s %.1f" slvt_pct [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]]
puts $summary [format "%-12s %s" worst_slack [worst_slack -max]]
close $summary
