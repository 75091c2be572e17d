# ==============================================================
# global.tcl   Control fence removal and port buffers left out
# ==============================================================

# --------------------------------------------------------------
# Control fence
# --------------------------------------------------------------

# The detailed placer would keep every other cell, taps included, out
# of the fence, so it goes once global placement has used it.
set block [flow_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------

# buffer_ports passes by a few AHB-Lite address inputs. Each switching
# input without a buffer of its own gets one here, since sign-off asks
# it of every port.
set held [list $::clock_port sclk $::scan_enable test_mode]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
            || [$bterm getName] in $held || [llength [$net getITerms]] == 0} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [$net getName]] -buffer_name input_port
    puts "global: buffer added at [$bterm getName]"
}

# test_mode is held by case analysis in both modes, so neither
# buffer_ports nor repair takes it up, and its long wires to the
# partitions broke the mesh port unit's slew limit by 7 ps. A strong
# buffer at the port drives it instead.
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [[[$block findBTerm test_mode] getNet] getName]] \
    -buffer_name test_mode_port
