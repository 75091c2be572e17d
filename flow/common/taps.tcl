# ==============================================================
# taps.tcl   Well taps and row ends
# ==============================================================

# Taps stand at most 25 um apart, within the kit's 30 um reach. Rows
# are cut the macro halo away from every macro.
tapcell \
    -tapcell_master $kit_tap_master \
    -endcap_master  $kit_tap_master \
    -distance       25 \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo
