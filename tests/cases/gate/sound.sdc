create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports a]
set_output_delay 100 -clock clk [get_ports y]
