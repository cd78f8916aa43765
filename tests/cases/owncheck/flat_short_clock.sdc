# A clock far too fast for the path from the top into the partition
create_clock -name clk -period 40 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
