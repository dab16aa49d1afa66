create_clock -name clk_core -period 1.111 [get_ports clk_core]
set_input_delay 0.45 -clock clk_core [get_ports data_in]
set_output_delay 0.5 -clock clk_core [get_ports data_out]
