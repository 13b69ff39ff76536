include = "signoff/mlsd_tile.limits.toml"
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
