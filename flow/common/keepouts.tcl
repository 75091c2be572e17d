# ==============================================================
# keepouts.tcl   SRAM halos and pin channels
# ==============================================================

# Rows stop short of each SRAM by the halo (tapcell cuts them). The
# pin channel west of each SRAM is held at part density during global
# placement, which leaves room for the hold buffers that the SRAM
# inputs need later.
set dbu [flow_dbu]
foreach sram [flow_macros $sram_master] {
    set box [$sram getBBox]
    set x1  [expr {double([$box xMin]) / $dbu}]
    set y0  [expr {double([$box yMin]) / $dbu}]
    set y1  [expr {double([$box yMax]) / $dbu}]
    set x0  [expr {max(0.0, $x1 - $sram_pin_channel)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $sram_channel_density
}
