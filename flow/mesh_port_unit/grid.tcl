# ==============================================================
# grid.tcl   Mesh port unit power grid, M5 at half pitch
# ==============================================================

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Cell grid
# --------------------------------------------------------------

# The rows west of each remap SRAM end 0.1 um short of an M5 strap,
# so their last 5 um of rail hung from a single strap, and a clock
# root buffer there dropped 0.9% at the workload's power. M5 runs at
# half the pitch of the other levels, so that every rail end lies
# within 2.7 um of a strap.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
