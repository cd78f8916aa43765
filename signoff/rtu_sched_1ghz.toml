# Ray scheduler partition, 1 GHz grade
# Fed where the top's via stacks land (make landings-rtu_sched_1ghz)
include = ["signoff/rtu_sched_1ghz.limits.toml", "signoff/rtu_sched_1ghz.landings.toml"]
design = "designs/rtu_sched_1ghz.json"

[files]
synth = "build/rtu_sched_1ghz/synth/rtu_sched.v"
def = "build/flow/rtu_sched_1ghz/results/asap7/rtu_sched_1ghz/eco/6_final.def"
gds = "build/flow/rtu_sched_1ghz/results/asap7/rtu_sched_1ghz/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/rtu_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/rtu_sched_shift.sdc"]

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

# The scan ports run straight to the top's, which keeps 10% for its wires
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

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
