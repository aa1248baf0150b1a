kind = "block"
kit = "ihp-sg13g2"
cells = 30000

# the group's share of the static drop, 0.45% of 1.55% at the workload's power, which is 1.94% at 1.25 times it
[limits]
ir_drop_pct = 0.45

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func", "shift", "capture"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["shift_clk"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# outline at RTL freeze: 2:1 at 53% utilization of the routed partition, 1512 x 756 um
[[goal]]
figure = "die_area_um2"
max = 1143100
