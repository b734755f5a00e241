create_clock -name clk -period 10 [get_ports clk]
set_input_delay 2 -clock clk [get_ports {d[0] d[1]}]
set_output_delay 2 -clock clk [get_ports {q[0] q[1]}]
