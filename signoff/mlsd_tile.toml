include = ["signoff/mlsd_tile.limits.toml", "signoff/mlsd_tile.power.toml"]
design = "designs/mlsd_tile.json"

[files]
synth = "build/mlsd_tile/results/asap7/mlsd_tile/base/1_2_yosys.v"
odb = "build/mlsd_tile/results/asap7/mlsd_tile/base/6_final.odb"
gds = "build/mlsd_tile/results/asap7/mlsd_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is swapped in and stitched after synthesis"

# port budgets derived from the top's floorplan (specification, Port budgets)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.03, 0.4516]
output_ns = [0.0, 0.4516]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.542]
output_ns = [0.0, 0.6323]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.3, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
