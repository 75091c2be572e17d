# ==============================================================
# mesh_port_unit.func.sdc   Mesh port unit constraints, functional mode, 1.125 GHz grade
# ==============================================================

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

create_clock -name fclk -period 888 [get_ports fclk]
set_clock_uncertainty -setup 28 [get_clocks fclk]
set_clock_uncertainty -hold  8  [get_clocks fclk]

# Functional mode holds the scan and clock gate test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

set mesh_in     [get_ports -filter "direction == input"  {mesh*}]
set mesh_out    [get_ports -filter "direction == output" {mesh*}]
set spine_in    [get_ports {s?_up_*}]
set spine_out   [get_ports {s?_dn_*}]
set control_in  [get_ports {ctl_* frst_sync_n}]
set control_out [get_ports {sts_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $mesh_out
set_load 4  $spine_out
set_load 10 $control_out
set_load 4  [get_ports scan_out*]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fclk]

# Mesh ports: 470 ps outside the die, the top's port buffer and its wire
# into the unit 4.32 um in, the offset of the unit's mean clock arrival
# from the top's and the derate on the top's share of the clock path,
# which the unit alone does not see. The chip's mesh outputs keep out of
# the top's hold repair, so no hold buffers follow them. Flat timing at
# 888 ps read up to 517 ps in and 602 ps out (plan, 18.3).
set_input_delay  {*}$fabric -max 545 $mesh_in
set_input_delay  {*}$fabric -min 0   $mesh_in
set_output_delay {*}$fabric -max 615 $mesh_out
set_output_delay {*}$fabric -min 0   $mesh_out

# Spine ports: a register at the unit edge and the spine register in the
# top share the 888 ps cycle, so each side is given half of it. The
# spine and control inputs leave top registers, so they come no
# earlier than a clock-to-output after the mean arrival, and the
# least of these in flat timing at FF sets their -min (plan, 9).
set_input_delay  {*}$fabric -max 444 $spine_in
set_input_delay  {*}$fabric -min 5   $spine_in
set_output_delay {*}$fabric -max 444 $spine_out
set_output_delay {*}$fabric -min 0   $spine_out

# Control inputs: the mode controller and reset_sync register them at
# the north end of the spine, and up to 300 um of buffered top wiring
# (about 180 ps at SS) plus clock-to-output comes to 240 ps, so 300 ps
set_input_delay  {*}$fabric -max 300 $control_in
set_input_delay  {*}$fabric -min 10  $control_in

# Status outputs: registered in the unit, with the top's wire to the
# mode controller at the north end and its logic behind. Flat timing at
# 888 ps read up to 604 ps (plan, 18.3).
set_output_delay {*}$fabric -max 615 $control_out
set_output_delay {*}$fabric -min 0   $control_out

# Scan ports: 40% of the period, as in shift
set_input_delay  {*}$fabric -max 355 [get_ports scan_in*]
set_input_delay  {*}$fabric -min 0   [get_ports scan_in*]
set_output_delay {*}$fabric -max 355 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0   [get_ports scan_out*]
