include = ["signoff/ascoli_mlsd.limits.toml", "signoff/ascoli_mlsd.power.toml"]
name = "ascoli_mlsd-leakage"
design = "designs/ascoli_mlsd.json"
patience = 4

[vars]
closed = "build/ascoli_mlsd/results/asap7/ascoli_mlsd/base_eco"
recovered = "build/ascoli_mlsd/results/asap7/ascoli_mlsd/base_leakage"
tile = "build/mlsd_tile/results/asap7/mlsd_tile/base_leakage"
tile_views = "build/mlsd_tile/views_leakage"

[files]
synth = "build/ascoli_mlsd/results/asap7/ascoli_mlsd/base/1_2_yosys.v"
odb = "$recovered/6_final.odb"
gds = "$recovered/6_final.gds"

# Vt swaps in the same footprint, with every wire and the clock tree as closed
[frozen]
start = "$closed/6_final.odb"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "leakage recovery swaps cells to a slower flavor of the same base cell and changes nothing else"

# the recovered tile, by its own views and sign-off
[[macro]]
name = "mlsd_tile"
lef = "$tile_views/mlsd_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile_views/mlsd_tile_slow.lib", typical = "$tile_views/mlsd_tile_typical.lib", fast = "$tile_views/mlsd_tile_fast.lib" }
report = "build/signoff/mlsd_tile_leakage/report.json"

[[mode]]
name = "func"
sdc = ["constraints/ascoli_mlsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ascoli_mlsd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched after synthesis"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every transfer is answered OKAY: unlisted addresses read as 0 and ignore writes"

# The closed top's own cells leak 0.04555 mW (typical corner, workload, base_eco, sign-off of release 1.0).
# Its first recovery under the specification's guards came to 0.02530 mW.
[[goal]]
figure = "leakage_power_mw"
max = 0.0450
