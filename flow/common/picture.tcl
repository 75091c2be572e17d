# ==============================================================
# picture.tcl   Layout picture from a DEF, in OpenROAD
# ==============================================================

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_sram_lef
foreach dir [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : {}}] {
    read_lef $dir/[file tail [file dirname $dir]].lef
}
read_def $::env(DEF)

# --------------------------------------------------------------
# View
# --------------------------------------------------------------

# The longer side of the die gets 1200 pixels. Supply nets are
# hidden, so that the cells, macros and pins show.
set block [ord::get_db_block]
set die   [$block getDieArea]
set side  [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$side / 1200.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
