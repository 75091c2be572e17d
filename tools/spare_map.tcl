# ==============================================================
# spare_map.tcl   A patch cone mapped onto the spare cell kinds
# ==============================================================

# Inputs from the environment: SPARE_LIBS, SPARE_CELLS (the kinds that
# the layout holds as spares), SPARE_CONE and SPARE_OUT.
read_liberty {*}$env(SPARE_LIBS)

# Every cell but the spare kinds is barred, so the cone maps onto
# gates that the layout already holds. Mapping refuses a library
# without a buffer, so one is left free; a buffer in the result finds
# no spare and fails the patch.
set allowed [concat $env(SPARE_CELLS) BUFx2_ASAP7_75t_R]
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_full_name $cell]
    regsub {^.*/} $name {} name
    if {[lsearch -exact $allowed $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

read_rtl -top eco_cone $env(SPARE_CONE)
set_thread_count 1

# With the base timing at the cone's edges, mapping keeps the late
# inputs near the outputs; without it, the cone is built for area.
if {[info exists env(SPARE_SDC)] && $env(SPARE_SDC) ne ""} {
    read_sdc $env(SPARE_SDC)
    synthesize
} else {
    synthesize -goal area
}
write_netlist -flat -noattr $env(SPARE_OUT)
