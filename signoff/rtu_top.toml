# Ray traversal unit, top level with its hardened partitions
# The bump feed is generated from the routed top (make bumps-rtu_top)
include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/rtu_top/synth/rtu_top.v"
def = "build/flow/rtu_top/results/asap7/rtu_top/eco/6_final.def"
gds = "build/flow/rtu_top/results/asap7/rtu_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own scan chains are stitched after global placement, and scan_out[1:0] are tied low until then"

[[macro]]
name = "rtu_slice"
lef = "build/flow/rtu_slice/views/rtu_slice.lef"
gds = "build/flow/rtu_slice/results/asap7/rtu_slice/base/6_final.gds"
lib = { slow = "build/flow/rtu_slice/views/rtu_slice_slow.lib", typical = "build/flow/rtu_slice/views/rtu_slice_typical.lib", fast = "build/flow/rtu_slice/views/rtu_slice_fast.lib" }

[[macro]]
name = "rtu_sched"
lef = "build/flow/rtu_sched/views/rtu_sched.lef"
gds = "build/flow/rtu_sched/results/asap7/rtu_sched/eco/6_final.gds"
lib = { slow = "build/flow/rtu_sched/views/rtu_sched_slow.lib", typical = "build/flow/rtu_sched/views/rtu_sched_typical.lib", fast = "build/flow/rtu_sched/views/rtu_sched_fast.lib" }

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

# The age matrix without its column terms, which only the order bench shows
[[fault]]
name = "age_keep_column"
patch = "tests/faults/age_keep_column.patch"
command = "make bench-order"
says = "out of dispatch order"
