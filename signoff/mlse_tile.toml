include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/synth.v"
def = "build/mlse_tile/6_final.def"
gds = "build/mlse_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are chained by location after global placement"

[power]
workload = "test=workload"
