# Ray traversal unit top, revision B (hold and slew ECO on the base's final layout)
include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top.bumps.toml"]
name = "rtu_top-b"
design = "design.json"

# The logic is the base's, so equiv compares with the base's synthesized netlist
[files]
synth = "build/rtu_top/synth/rtu_top.v"
def = "build/flow/rtu_top/results/asap7/rtu_top/revb/6_final.def"
gds = "build/flow/rtu_top/results/asap7/rtu_top/revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top_shift_b.sdc"]

# Frozen against the base
# The ECO adds buffers and resizes cells, and legalization may shift a resized
# cell, so netlist, placement and base_layers are left out. The partitions
# have no kind of their own here, so the ECO's own frozen check holds their
# places.
[frozen]
start = "build/flow/rtu_top/results/asap7/rtu_top/eco/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "logic"]

# Revision-B hold uncertainty
[[timing.clock]]
name = ["core_clk", "axi_clk"]
uncertainty_ns = [0.010, 0.035]

# ECO budget: 4% of the base's 15,061 placed cells
[[goal]]
figure = "revb_cells_changed"
value = "cells_added + cells_resized + cells_removed"
max = 602

# Only new and resized cells are legalized, so moves stay within the same
# budget. Sign-off counts moves but not their distance, so the 5 um bound is
# held by the ECO step itself, which stops past it.
[[goal]]
figure = "cells_moved"
max = 602

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own scan chains are stitched after global placement, and scan_out[1:0] are tied low until then"

# Partitions at revision B
# The levels check finds each partition's revision-B run by this GDS, in
# build/signoff/ (rtu_slice-b and rtu_sched-b by default) or beside this run's
# folder, so the partitions must be run whole there first.
[[macro]]
name = "rtu_slice"
lef = "build/flow/rtu_slice/views_revb/rtu_slice.lef"
gds = "build/flow/rtu_slice/results/asap7/rtu_slice/revb/6_final.gds"
lib = { slow = "build/flow/rtu_slice/views_revb/rtu_slice_slow.lib", typical = "build/flow/rtu_slice/views_revb/rtu_slice_typical.lib", fast = "build/flow/rtu_slice/views_revb/rtu_slice_fast.lib" }

[[macro]]
name = "rtu_sched"
lef = "build/flow/rtu_sched/views_revb/rtu_sched.lef"
gds = "build/flow/rtu_sched/results/asap7/rtu_sched/revb/6_final.gds"
lib = { slow = "build/flow/rtu_sched/views_revb/rtu_sched_slow.lib", typical = "build/flow/rtu_sched/views_revb/rtu_sched_typical.lib", fast = "build/flow/rtu_sched/views_revb/rtu_sched_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Budgets of the resets and scan ports, which the specification leaves to us
[[timing.port]]
name = ["core_rst_n", "axi_rst_n"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift keeps the functional shares of its 10 ns period
[[timing.port]]
name = ["link*", "hit*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ray_*", "done_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["load_*", "s_axi_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The AXI registers answer OKAY or SLVERR only, never EXOKAY or DECERR
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10), so bit 0 of BRESP and RRESP is tied low"

# Dispatch order at the pickers, which the main testbench does not show
[[extra_bench]]
top = "rtu_order_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/rtu_tb_pkg.sv", "tb/rtu_tb_lane.sv", "tests/rtu_order_tb.sv"]
plusargs = ["+test=order"]
timescale = "1ns/1ps"
