kind = "block"
kit = "asap7"
cells = 50000

# 3% per rail, split as in the 1.35 GHz grade: 2.4% in the top and 0.6% here
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline of 1.0, 2.0 and 2.1, kept since the divert bit is a metal-only change of 2.1: 215.136 x 110.160 um
[[goal]]
figure = "die_area_um2"
min = 23690
max = 23710
