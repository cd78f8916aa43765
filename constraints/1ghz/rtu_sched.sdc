# Ray scheduler constraints, 1 GHz grade. A mode file sets constraint_mode
# first: func, shift, flow (functional clocks with scan_en free, for placement
# and repair) or view (func without port drivers, for the partition's timing
# views).

set period [dict get {func 1000 view 1000 flow 1000 shift 10000} $constraint_mode]

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]
set_max_transition -clock_path 80 [get_clocks core_clk]

# Scan enable
if {$constraint_mode in {func view}} {
    # Functional mode holds scan_en low
    set_case_analysis 0 [get_ports scan_en]
} elseif {$constraint_mode eq "shift"} {
    # Scan shift holds scan_en high
    set_case_analysis 1 [get_ports scan_en]
}

# Slew limits
# Port nets keep revision A's 110 ps, so that the top sees the edges at the
# partition pins that its own repairs were built for.
set_max_transition 150 [current_design]
set_max_transition 110 [concat [all_inputs -no_clocks] [all_outputs]]

# Loads and drivers
set_load 5 [all_outputs]
if {$constraint_mode ne "view"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Dispatches, returns, hit orders and credits, from the top's registers beside
# the scheduler. The update logic reads them in the same cycle, so they get
# only a fifth of the period outside.
set channel_inputs [get_ports {disp_* done_credit box_credit parent_credit ret_* hit_*}]
set_input_delay {*}$core -max [expr {0.20 * $period}] $channel_inputs
set_input_delay {*}$core -min 0 $channel_inputs

# Requests, completions and counters, all leaving from registers
set register_outputs [get_ports {req_* done_valid done_data* drop_* rays_in_flight*}]
set_output_delay {*}$core -max [expr {0.50 * $period}] $register_outputs
set_output_delay {*}$core -min 0 $register_outputs

# Reset, from the top's reset pipeline to the one register that takes it here
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan
# scan_in and scan_out run straight to the top's ports. The top keeps 40% of
# the period outside itself and 10% for its own wires, so the scheduler gets 50%.
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
