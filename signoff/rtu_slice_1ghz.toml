# Node slice partition, 1 GHz grade
# Fed where the top's via stacks land (make landings-rtu_slice_1ghz)
include = ["signoff/rtu_slice_1ghz.limits.toml", "signoff/rtu_slice_1ghz.landings.toml"]
design = "designs/rtu_slice_1ghz.json"

[files]
synth = "build/rtu_slice_1ghz/synth/rtu_slice.v"
def = "build/flow/rtu_slice_1ghz/results/asap7/rtu_slice_1ghz/eco/6_final.def"
gds = "build/flow/rtu_slice_1ghz/results/asap7/rtu_slice_1ghz/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/rtu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/rtu_slice_shift.sdc"]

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

# The scan ports run straight to the top's, which keeps 10% for its wires
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
