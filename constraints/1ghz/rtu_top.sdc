# Top-level constraints, 1 GHz grade. A mode file sets constraint_mode first:
# func, shift or flow (functional clocks with scan_en free, for placement and
# repair).

set period [dict get {func 1000 flow 1000 shift 10000} $constraint_mode]
set axi_divide [dict get {func 2 flow 2 shift 1} $constraint_mode]

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]

# axi_clk
# axi_clk is divided from the core_clk source outside the block (by 2, and
# passed through undivided in scan shift), so it is a generated clock of
# core_clk. The divider makes it arrive 0 to 60 ps after core_clk at the ports.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by $axi_divide [get_ports axi_clk]

# Both clocks
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# Between the clocks, the 60 ps arrival window comes on top of the uncertainty:
# a late axi_clk costs hold into axi_clk and setup out of it.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 35
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 65
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 95
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 5

# Scan enable
if {$constraint_mode eq "func"} {
    # Functional mode holds scan_en low
    set_case_analysis 0 [get_ports scan_en]
} elseif {$constraint_mode eq "shift"} {
    # Scan shift holds scan_en high
    set_case_analysis 1 [get_ports scan_en]
}

# Slew limits
# Most top-level nets cross a partition or end at a port, so the whole top
# keeps revision A's 110 ps.
set_max_transition 110 [current_design]

# Loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Box-test links and hit-order returns, 40%
set lane_inputs [get_ports {link*_credit hit*}]
set lane_outputs [get_ports {link*_valid link*_data*}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Ray dispatch and completion, 45%
set ray_inputs [get_ports {ray_valid ray_data* done_ready}]
set ray_outputs [get_ports {ray_ready done_valid done_data*}]
set_input_delay {*}$core -max [expr {0.45 * $period}] $ray_inputs
set_input_delay {*}$core -min 0 $ray_inputs
set_output_delay {*}$core -max [expr {0.45 * $period}] $ray_outputs
set_output_delay {*}$core -min 0 $ray_outputs

# Node load stream, 50%
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports {load_valid load_data*}]
set_input_delay {*}$core -min 0 [get_ports {load_valid load_data*}]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports load_ready]
set_output_delay {*}$core -min 0 [get_ports load_ready]

# AXI4-Lite, 50% of axi_clk
set axi_period [expr {$axi_divide * $period}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Resets, 25% of their clocks. Every ready and valid output is gated by its
# raw reset port, and the link valids sit across the die from core_rst_n, so
# the resets leave most of the period to that path.
set_input_delay {*}$core -max [expr {0.25 * $period}] [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$axi -max [expr {0.25 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# Scan, 40%. Chain 0 holds the top's axi_clk registers, the others run on core_clk.
# Chains 2 to 7 run straight between these ports and the partitions' own scan
# ports, which leave 10% of the period to the wires here.
set core_scan_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$axi -max [expr {0.40 * $axi_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axi -max [expr {0.40 * $axi_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[0]}]
