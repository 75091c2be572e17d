# ==============================================================
# top_guards.tcl   Stage guards once port delays follow the tree
# ==============================================================

# Unused AHB-Lite address and data bits drive nothing. Once their
# input delays count from a reference pin, the timer lists them as
# unconstrained endpoints, so in this session their delays are set
# again against the clock alone before the common guards run. No
# path starts at them, and the SDC is not changed.
foreach port [all_inputs] {
    set net [[flow_block] findNet [get_full_name $port]]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        set_input_delay -clock $clock_name 0 $port
    }
}
source $flow_dir/common/guards.tcl
