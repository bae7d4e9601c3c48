kind = "block"
kit = "asap7"
cells = 20000

# 3% per rail, split as in the 1.35 GHz grade: 2.4% here and 0.6% in a slice
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.415]
load_ff = 10.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[goal]]
figure = "bench_cycles_per_lookup"
max = 2.0

# 675 M lookups/s at 740 ps and one lookup every two cycles
[[goal]]
figure = "lookups_per_us"
value = "1000 / (0.740 * bench_cycles_per_lookup)"
min = 675

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline of 1.0, 2.0 and 2.1, kept since the divert bit is a metal-only change of 2.1: 508.302 x 245.160 um
[[goal]]
figure = "die_area_um2"
min = 124600
max = 124630
