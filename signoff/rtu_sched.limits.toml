# Ray scheduler partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.035]

# Outline frozen at RTL freeze: 50% starting utilization (125.3 x 125.3 um)
[[goal]]
figure = "die_area_um2"
max = 15700
