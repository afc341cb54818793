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

# Tile port budgets, derived in the tile constraints from the top's spine
# registers and at most 380 um of buffered wire between them and a tile pin.
[[timing.port]]
name = ["rst", "smp_valid", "smp_data", "smp_first", "smp_lane", "lvl_data", "cfg_pos", "cfg_tag", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["llr_valid", "llr_own", "llr_data", "adp_valid", "adp_tag", "adp_smp", "adp_dec", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.36]
load_ff = 6

[[timing.port]]
name = ["rst", "smp_valid", "smp_data", "smp_first", "smp_lane", "lvl_data", "cfg_pos", "cfg_tag", "scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["llr_valid", "llr_own", "llr_data", "adp_valid", "adp_tag", "adp_smp", "adp_dec", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 6

# Clock pins are driven like the data pins.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are chained by location after global placement"

[power]
workload = "test=workload"
