# Ray scheduler partition, 1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

# Static drop: 3% a rail, shared as 0.5% in each partition and 2.5% at the top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.035]

# Revision A's outline (125.3 x 125.3 um), so the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 15700
