# ==============================================================
# scan.tcl   Scan stage: swap flops for their scan twins
# ==============================================================

source [file dirname [info script]]/setup.tcl
flow_open floorplan

# --------------------------------------------------------------
# Swap
# --------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same flavour. Both give QN = !D in
# function, so only SE and SI are new. The swap is made by hand,
# because odb swaps only between masters with the same pins.
set block       [flow_block]
set db          [ord::get_db]
set enable_net  [[$block findBTerm $scan_enable] getNet]
set swapped     0
set skipped     {}

foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9])} $old_master {SDFH\1} new_master]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend skipped $name
        continue
    }

    set twin [odb::dbInst_create $block [$db findMaster $new_master] "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# --------------------------------------------------------------
# Report and save
# --------------------------------------------------------------

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
        dict lappend left [$master getName] [$inst getName]
    }
}

set report [open $build_dir/reports/scan_swap.txt w]
puts $report "swapped  $swapped"
puts $report "skipped  [llength $skipped]"
foreach name $skipped {
    puts $report "  skip   $name"
}
dict for {master names} $left {
    puts $report "kept     [llength $names] $master"
    foreach name $names {
        puts $report "  kept   $name"
    }
}
close $report
puts "scan swap: $swapped flops swapped, [llength $skipped] skipped by pattern"

flow_save scan
