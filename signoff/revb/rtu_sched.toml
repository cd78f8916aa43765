# Ray scheduler partition, revision B (hold and slew ECO on the base's final layout)
include = ["signoff/rtu_sched.limits.toml", "signoff/rtu_sched.landings.toml"]
name = "rtu_sched-b"
design = "designs/rtu_sched.json"

# The logic is the base's, so equiv compares with the base's synthesized netlist
[files]
synth = "build/rtu_sched/synth/rtu_sched.v"
def = "build/flow/rtu_sched/results/asap7/rtu_sched/revb/6_final.def"
gds = "build/flow/rtu_sched/results/asap7/rtu_sched/revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_sched_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_sched_shift_b.sdc"]

# Frozen against the base
# The ECO adds buffers and resizes cells, and legalization may shift a resized
# cell, so netlist, placement and base_layers are left out.
[frozen]
start = "build/flow/rtu_sched/results/asap7/rtu_sched/eco/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "logic"]

# Revision-B hold uncertainty
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.035]

# ECO budget: 4% of the base's 71,120 placed cells
[[goal]]
figure = "revb_cells_changed"
value = "cells_added + cells_resized + cells_removed"
max = 2844

# Only new and resized cells are legalized, so moves stay within the same
# budget. Sign-off counts moves but not their distance, so the 5 um bound is
# held by the ECO step itself, which stops past it.
[[goal]]
figure = "cells_moved"
max = 2844

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets, as shares of the mode's period (constraints/README.rst)
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["disp_*", "done_credit", "box_credit", "parent_credit", "ret_*", "hit_*"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["req_*", "done_valid", "done_data", "drop_*", "rays_in_flight"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Dispatch order at the pickers, which the main testbench does not show. The
# rest of the unit's RTL is part of this bench, as of the main one.
[[extra_bench]]
top = "rtu_order_tb"
files = [
  "rtl/rtu_axi_regs.sv",
  "rtl/rtu_slice_credit.sv",
  "rtl/rtu_slice_load.sv",
  "rtl/rtu_sram.sv",
  "rtl/rtu_slice_memory.sv",
  "rtl/rtu_slice_queue.sv",
  "rtl/rtu_slice_readout.sv",
  "rtl/rtu_slice.sv",
  "rtl/rtu_top_channel.sv",
  "rtl/rtu_top_event_counter.sv",
  "rtl/rtu_top_counters.sv",
  "rtl/rtu_top_dispatch.sv",
  "rtl/rtu_top_done_queue.sv",
  "rtl/rtu_top_hit_stage.sv",
  "rtl/rtu_top_link_stage.sv",
  "rtl/rtu_top_load.sv",
  "rtl/rtu_top.sv",
  "tb/models/fakeram_256x128.sv",
  "tb/rtu_tb_pkg.sv",
  "tb/rtu_tb_lane.sv",
  "tests/rtu_order_tb.sv"
]
plusargs = ["+test=order"]
timescale = "1ns/1ps"
