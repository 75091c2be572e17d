# ==============================================================
# grid.tcl   Top power mesh on M8 and M9 down to the rails
# ==============================================================

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Mesh and spine grid
# --------------------------------------------------------------

# M8 and M9 carry the mesh, fed only at the bump sites. Each bump
# feeds one point of one strap, so the drop is mostly spread through
# M8 and M9 around it, and their straps are as wide as the kit allows
# (2 um) and as close as their spacing allows, a pair every 6 um. On
# M9 a VDD strap is centred 0.2 um short of each VDD site (x = 30, 90
# and 150 um) and the VSS strap next to it 0.8 um past each VSS site,
# so every site lies on a strap of its net. The offset counts to the
# first strap's centre, and -nets puts VDD first, which the grid
# would otherwise lay after VSS. M7 straps bring the mesh down over
# the partitions and the spine, and the spine's own cells take it
# through M6 and M5 to the rails. The worst drop lies inside the
# slices, whose current enters through the M7 to M6 vias, so M7
# has the partitions' own strap pitch of 5.4 um and lands on every
# pair of their M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.8  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 5.8  -nets {VDD VSS}

# pdngen's default via arrays break the kit's V6 and V8 spacing, so
# the cuts of M6 to M7 and M8 to M9 get an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------
# Partition grid
# --------------------------------------------------------------

# Each partition's M6 straps are its supply pins. The top's M7
# straps cross them and drop onto them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pair_slice mesh_port_unit} \
    -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
