include = ["signoff/mlsd_tile.limits.toml", "signoff/mlsd_tile.power.toml"]
name = "mlsd_tile-leakage"
design = "designs/mlsd_tile.json"

[vars]
closed = "build/mlsd_tile/results/asap7/mlsd_tile/base"
recovered = "build/mlsd_tile/results/asap7/mlsd_tile/base_leakage"

[files]
synth = "$closed/1_2_yosys.v"
odb = "$recovered/6_final.odb"
gds = "$recovered/6_final.gds"

# Vt swaps in the same footprint, with every wire and the clock tree as closed
[frozen]
start = "$closed/6_final.odb"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
reason = "leakage recovery swaps cells to a slower flavor of the same base cell and changes nothing else"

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

# The closed tile leaks 0.02026 mW (typical corner, workload). Its recovery
# under the specification's guards came to 0.01851 mW.
[[goal]]
figure = "leakage_power_mw"
max = 0.0190
