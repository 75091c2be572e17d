# ==============================================================
# top_cts.tcl   Top clock trees balanced with the partitions
# ==============================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/top_corners.tcl
flow_read_corners
read_db $build_dir/place.odb
flow_constraints
set_wire_rc -clock -layer $clock_wire_layer

# --------------------------------------------------------------
# Trees
# --------------------------------------------------------------

# fclk takes the top's registers and the five partition clock pins,
# each counted with its view's insertion delay. sclk is the fault
# aggregator's own small tree.
clock_tree_synthesis \
    -root_buf      $cts_root_buffer \
    -buf_list      $cts_buffers \
    -max_sink_slew $cts_sink_slew \
    -max_skew      $cts_max_skew \
    -apply_ndr     none

# --------------------------------------------------------------
# Partition branches
# --------------------------------------------------------------

estimate_parasitics -placement
flow_built_constraints
set reports $build_dir/reports
source $flow_dir/common/top_balance.tcl
top_balance_report $reports/cts.balance_tree.txt
top_balance $cts_delay_cells $cts_balance_margin $cts_delay_limit
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------
# Post-tree repair
# --------------------------------------------------------------

flow_built_constraints
set clock_report [open $reports/cts.clock.txt w]
flow_clock_table $clock_report tree

repair_design
repair_timing -setup -setup_margin $setup_margin_cts
flow_repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
flow_clock_table $clock_report repaired
close $clock_report
puts [exec cat $reports/cts.clock.txt]

top_balance_report $reports/cts.balance.txt
report_clock_skew -digits 1 > $reports/cts.skew.rpt

flow_summary cts
source $flow_dir/common/top_guards.tcl
flow_save cts 1
