# Ray scheduler constraints. A mode file sets constraint_mode first: func, shift,
# flow (functional clocks with scan_en free, for placement and repair) or view
# (func without port drivers, for the partition's timing views). A revision-B
# mode file also sets constraint_revision to B.

set period [dict get {func 1176 view 1176 flow 1176 shift 10000} $constraint_mode]

# Revision, A (base) by default
# The variable is cleared once read, because the timer keeps SDC variables for
# the whole session and a later mode file of revision A must not inherit B.
if {![info exists constraint_revision]} {
    set constraint_revision A
}
set revision $constraint_revision
unset constraint_revision
set hold_uncertainty [dict get {A 5 B 10} $revision]

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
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
# Data nets are held to 150 ps in revision A and 110 ps in revision B
set_max_transition [dict get {A 150 B 110} $revision] [current_design]
# Port nets are built to the ECO revision's 110 ps now, because the ECO can't
# resize their drivers in the numbers that would take.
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
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
