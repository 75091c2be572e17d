# ==============================================================
# estimate_spef.tcl   Placement parasitics of one level as SPEF
# ==============================================================

source [file normalize [file dirname [info script]]/../flow/common/setup.tcl]

flow_read_libs slow
read_db $::env(DATABASE)
source $kit_wire_rc
foreach {layer resistance capacitance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -placement -spef_file $::env(SPEF)
