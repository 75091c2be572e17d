# ==============================================================
# guards.tcl   Stage stops on open ends, bad macros, supplies
# ==============================================================

set block  [flow_block]
set dbu    [flow_dbu]
set faults {}

# --------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------

with_output_to_variable open_ends {check_setup -verbose -unconstrained_endpoints}
if {[string trim $open_ends] ne ""} {
    puts $open_ends
    lappend faults "unconstrained endpoints"
}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# Every macro lies inside the core, on the placement grid and
# clear of every other macro.
set core   [$block getCoreArea]
set grid   [[lindex [$block getRows] 0] getSite]
set boxes  {}
foreach inst [flow_macros] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] not fixed"
    }
    if {([$box xMin] - [$core xMin]) % [$grid getWidth] != 0} {
        lappend faults "[$inst getName] off the site grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "[$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------

global_connect
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    lappend faults "$loose supply pins unconnected"
}

if {[llength $faults]} {
    error "guards: [join $faults {; }]"
}
puts "guards: no open endpoint, macros legal, supplies connected"
