# Node slice partition, revision B (hold and slew ECO on the base's final layout)
include = ["signoff/rtu_slice.limits.toml", "signoff/rtu_slice.landings.toml"]
name = "rtu_slice-b"
design = "designs/rtu_slice.json"

# The logic is the base's, so equiv compares with the base's synthesized netlist
[files]
synth = "build/rtu_slice/synth/rtu_slice.v"
def = "build/flow/rtu_slice/results/asap7/rtu_slice/revb/6_final.def"
gds = "build/flow/rtu_slice/results/asap7/rtu_slice/revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_slice_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_slice_shift_b.sdc"]

# Frozen against the base
# The ECO adds buffers and resizes cells, and legalization may shift a resized
# cell, so netlist, placement and base_layers are left out. Macros have no kind
# of their own here, so the ECO's own frozen check holds them.
[frozen]
start = "build/flow/rtu_slice/results/asap7/rtu_slice/base/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "logic"]

# Revision-B hold uncertainty
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.035]

# ECO budget: 4% of the base's 4,338 placed cells
[[goal]]
figure = "revb_cells_changed"
value = "cells_added + cells_resized + cells_removed"
max = 173

# Only new and resized cells are legalized, so moves stay within the same
# budget. Sign-off counts moves but not their distance, so the 5 um bound is
# held by the ECO step itself, which stops past it.
[[goal]]
figure = "cells_moved"
max = 173

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Port budgets, as shares of the mode's period (constraints/README.rst)
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["link_valid", "link_data"]
load_ff = 20.0

[[timing.port]]
name = ["req_valid", "req_data", "link_credit", "load_*"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = ["ret_*", "link_valid", "link_data", "box_credit", "parent_credit", "credit_overflow", "fetch_pulse"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
