# ==============================================================
# zingel_cds.func.sdc   Top-level constraints, functional mode, revision base_r
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

create_clock -name fclk -period 941  [get_ports fclk]
create_clock -name sclk -period 4000 [get_ports sclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

# Chain 7 runs through the sclk registers and the others through fclk
set fabric_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set island_scan_in  [get_ports {scan_in[7]}]
set island_scan_out [get_ports {scan_out[7]}]

set core_in  [get_ports -filter "direction == input"  {core*}]
set core_out [get_ports -filter "direction == output" {core*}]
set mesh_in  [get_ports -filter "direction == input"  {mesh*}]
set mesh_out [get_ports -filter "direction == output" {mesh*}]
set ahb_in   [get_ports -filter "direction == input"  {ahb_*}]
set ahb_out  [get_ports -filter "direction == output" {ahb_*}]
set si_out   [get_ports {si_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  $core_out
set_load 10 $mesh_out
set_load 5  $ahb_out
set_load 10 $si_out
set_load 4  [get_ports scan_out*]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fclk]
set island [at_mean_arrival sclk]

# Core ports
set_input_delay  {*}$fabric -max 380 $core_in
set_input_delay  {*}$fabric -min 0   $core_in
set_output_delay {*}$fabric -max 380 $core_out
set_output_delay {*}$fabric -min 0   $core_out

# Mesh ports
set_input_delay  {*}$fabric -max 470 $mesh_in
set_input_delay  {*}$fabric -min 0   $mesh_in
set_output_delay {*}$fabric -max 470 $mesh_out
set_output_delay {*}$fabric -min 0   $mesh_out

# AHB-Lite port
set_input_delay  {*}$fabric -max 500 $ahb_in
set_input_delay  {*}$fabric -min 0   $ahb_in
set_output_delay {*}$fabric -max 500 $ahb_out
set_output_delay {*}$fabric -min 0   $ahb_out

# Safety-island outputs
set_output_delay {*}$island -max 1800 $si_out
set_output_delay {*}$island -min 0    $si_out

# Scan ports: 40% of their chain's clock period, as in shift
set_input_delay  {*}$fabric -max 376  $fabric_scan_in
set_input_delay  {*}$fabric -min 0    $fabric_scan_in
set_output_delay {*}$fabric -max 376  $fabric_scan_out
set_output_delay {*}$fabric -min 0    $fabric_scan_out
set_input_delay  {*}$island -max 1600 $island_scan_in
set_input_delay  {*}$island -min 0    $island_scan_in
set_output_delay {*}$island -max 1600 $island_scan_out
set_output_delay {*}$island -min 0    $island_scan_out

# --------------------------------------------------------------
# Resets
# --------------------------------------------------------------

# frst_n and srst_n are asynchronous and reach only the first stage of
# reset_sync, which samples them. The input delay gives that stage's
# data pin a clock, and the wire is bounded to one fclk period
# with no hold check.
set_input_delay 0 -clock fclk [get_ports {frst_n srst_n}]
set_max_delay 941 -from [get_ports {frst_n srst_n}]
set_false_path -hold -from [get_ports {frst_n srst_n}]

# --------------------------------------------------------------
# Fault aggregator crossings
# --------------------------------------------------------------

# Fault levels and the clear handshake cross between fclk and sclk only
# into sync_2ff, so the wire is bounded to one fclk period and hold is
# not checked.
set_max_delay -ignore_clock_latency 941 -from [get_clocks fclk] -to [get_clocks sclk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks sclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks fclk]
