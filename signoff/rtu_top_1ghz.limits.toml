# Ray traversal unit top level, 1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

# Static drop: 3% a rail, shared as 0.5% in each partition and 2.5% at the top
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.000

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.035]

[[timing.port]]
name = ["link*", "hit*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ray_*", "done_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "fetch_rate_per_64_rays"
value = "bench_fetches_per_cycle * 64 / bench_rays"
min = 2.5

[[goal]]
figure = "bench_rays"
min = 48
max = 96

[[goal]]
figure = "bench_box_test_cycles"
min = 6
max = 6

# Revision A's outline (404.8 x 256.2 um), so the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 103720
