create_clock -name clk -period 941 [get_ports clk]
create_clock -name rail_clk -period 1280 [get_ports rail_clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 0 -clock rail_clk [get_ports q]
