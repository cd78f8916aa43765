# Clock of the small block with its leaf net loaded by 30 fF
create_clock -name clk -period 1000 [get_ports clk]
set_load 30 [get_nets clk_leaf]
