kind = "block"

# speed grade for 112 GBd lanes: core clock 112 / 96 GHz, same outline as release 1.0
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8571
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# outline at 58% utilization, fixed at RTL freeze: 73.008 x 136.62 um
[[goal]]
figure = "die_area_um2"
max = 9975
