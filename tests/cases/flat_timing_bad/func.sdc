# ==============================================================
# func.sdc   A period that the partition's chain cannot meet
# ==============================================================

create_clock -name clk -period 200 [get_ports clk]
set_input_delay  -clock clk 0 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
