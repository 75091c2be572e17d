# ==============================================================
# kit.tcl   ASAP7 views, read in place from the platform
# ==============================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib $kit_dir/lib/NLDM

# --------------------------------------------------------------
# Physical views
# --------------------------------------------------------------

set kit_tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_sram_lef  $kit_dir/lef/fakeregfile_64x64.lef
set kit_sram_lib  $kit_lib/fakeregfile_64x64.lib

# --------------------------------------------------------------
# Timing views by corner
# --------------------------------------------------------------

# The SRAM has one typical view, which serves every corner.
proc kit_libs {corner} {
    global kit_lib kit_sram_lib
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach vt {R L SL} {
        lappend files {*}[lsort [glob $kit_lib/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*]]
    }
    lappend files $kit_sram_lib
    return $files
}

# --------------------------------------------------------------
# Cells
# --------------------------------------------------------------

set kit_site        asap7sc7p5t
set kit_row_height  0.270
set kit_site_width  0.054
set kit_tap_master  TAPCELL_ASAP7_75t_R
set kit_tie_low     TIELOx1_ASAP7_75t_R
set kit_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set kit_hold_cells  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set kit_tap_reach   30.0
set kit_tracks      $kit_dir/openRoad/make_tracks.tcl
set kit_wire_rc     $kit_dir/setRC.tcl
