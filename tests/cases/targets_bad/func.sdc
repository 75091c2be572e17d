# ==============================================================
# func.sdc   Clock of the targets case
# ==============================================================

create_clock -name clk -period 500 [get_ports clk]
set_input_delay  -clock clk 0 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
