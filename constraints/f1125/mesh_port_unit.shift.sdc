# ==============================================================
# mesh_port_unit.shift.sdc   Mesh port unit constraints, scan shift, 1.125 GHz grade
# ==============================================================

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

create_clock -name fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 28 [get_clocks fclk]
set_clock_uncertainty -hold  8  [get_clocks fclk]

# Scan shift holds the scan and clock gate test controls high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------
# Derates
# --------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it takes 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

set data_in  [get_ports -filter "direction == input" {mesh* s?_up_* ctl_* frst_sync_n scan_in*}]
set data_out [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports -filter "direction == output" {mesh*}]
set_load 4  [get_ports {s?_dn_* scan_out*}]
set_load 10 [get_ports {sts_*}]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fclk]

# Every port at 40% of the shift period
set_input_delay  {*}$fabric -max 4000 $data_in
set_input_delay  {*}$fabric -min 0    $data_in
set_output_delay {*}$fabric -max 4000 $data_out
set_output_delay {*}$fabric -min 0    $data_out
