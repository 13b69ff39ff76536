kind = "block"

# speed grade for 112 GBd lanes: core clock 112 / 96 GHz, same outline as release 1.0
kit = "asap7"
cells = 34000

# the axi clock is synchronous to the core clock and phase-aligned with it
related_clocks = [["clk", "s_axil_aclk"]]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8571
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "s_axil_aclk"
modes = ["func"]
period_ns = 1.7142
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_symbols_per_cycle"
min = 96

# latency at most 27 cycles at an overlap of 6, plus 2 for each added overlap symbol
[[goal]]
figure = "latency_beyond_overlap"
value = "bench_latency_cycles - 2 * bench_overlap"
max = 15

# outline from the tile at 58% utilization, fixed at RTL freeze: 664.032 x 332.016 um
[[goal]]
figure = "die_area_um2"
max = 220470
