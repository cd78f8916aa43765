# Both port budgets from one register's clock pin; rst_n to done can't make it
create_clock -name clk -period 550 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set reference [get_pins reference/CLK]
set_input_delay -clock clk -reference_pin $reference -max 150 [get_ports {rst_n d}]
set_input_delay -clock clk -reference_pin $reference -min 100 [get_ports {rst_n d}]
set_output_delay -clock clk -reference_pin $reference -max 200 [get_ports {done q}]
set_output_delay -clock clk -reference_pin $reference -min 0 [get_ports {done q}]
