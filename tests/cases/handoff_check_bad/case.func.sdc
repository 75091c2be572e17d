# ==============================================================
# case.func.sdc   Port budgets from the mean clock arrival
# ==============================================================

create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# The test enable holds the clock gate open, as in scan shift
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {en a b}]
set_load 4 [get_ports {y z}]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

set_input_delay  {*}$fabric -max 200 [get_ports {en a b}]
set_input_delay  {*}$fabric -min 0   [get_ports {en a b}]
set_output_delay {*}$fabric -max 150 [get_ports {y z}]
set_output_delay {*}$fabric -min 0   [get_ports {y z}]
