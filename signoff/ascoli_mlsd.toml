include = ["signoff/ascoli_mlsd.limits.toml", "signoff/ascoli_mlsd.power.toml"]
design = "designs/ascoli_mlsd.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/ascoli_mlsd/results/asap7/ascoli_mlsd/$variant/1_2_yosys.v"
odb = "build/ascoli_mlsd/results/asap7/ascoli_mlsd/$variant/6_final.odb"
gds = "build/ascoli_mlsd/results/asap7/ascoli_mlsd/$variant/6_final.gds"

[[macro]]
name = "mlsd_tile"
lef = "build/mlsd_tile/views/mlsd_tile.lef"
gds = "build/mlsd_tile/results/asap7/mlsd_tile/base/6_final.gds"
lib = { slow = "build/mlsd_tile/views/mlsd_tile_slow.lib", typical = "build/mlsd_tile/views/mlsd_tile_typical.lib", fast = "build/mlsd_tile/views/mlsd_tile_fast.lib" }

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
