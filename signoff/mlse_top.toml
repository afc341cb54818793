include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top_power.toml"]
patience = 3
design = "design.json"

[files]
synth = "build/mlse_top/synth.v"
def = "build/mlse_top/7_eco.def"
gds = "build/mlse_top/7_eco.gds"

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/mlse_tile.lef"
gds = "build/mlse_tile/6_final.gds"
lib = { SS = "build/mlse_tile/mlse_tile_SS.lib", TT = "build/mlse_tile/mlse_tile_TT.lib", FF = "build/mlse_tile/mlse_tile_FF.lib" }
report = "build/signoff/mlse_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top_shift.sdc"]

# Drivers and loads of the constraints, at every data port
[[timing.port]]
name = ["rst_n", "apb_presetn", "smp_valid", "smp_data", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["llr_valid", "llr_data", "apb_prdata", "apb_pready", "apb_pslverr"]
load_ff = 4

# In shift mode the functional ports are held and get the scan ports' 40% budgets.
[[timing.port]]
name = ["smp_valid", "smp_data", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["llr_valid", "llr_data", "apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan ports are static in function and shifted at 10 ns, so they take the
# shift mode's 40% budgets in both modes.
[[timing.port]]
name = ["scan_en", "scan_in"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 4.0]
load_ff = 4

# Clock pins are driven like the data pins.
[[timing.port]]
name = ["clk", "apb_pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are chained by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 16 (CTRL.PRELOAD), so the register map ignores these write data bits"

[[allow]]
what = "latch"
names = ["scan_lockup_6", "scan_lockup_7"]
reason = "lock-up latches of the scan chains 6 and 7 between their clk and apb_pclk flops, open while clk is low; each closes at the rising edge at which the clk flop launches its next bit, so it holds the previous bit through the high phase, while the apb_pclk flop takes it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "asynchronous reset pins, each with a synchronizer of asynchronous assertion and synchronous release"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_ack", "u_cfg_cdc.cfg_req", "u_cfg_cdc.status_ack", "u_cfg_cdc.status_req"]
reason = "levels of the two four-phase handshakes, each through a two-flop mlse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.bundle"]
to = ["u_adapt.adapt_en", "u_adapt.held", "u_adapt.kernel", "u_adapt.mu", "u_adapt.position"]
reason = "the configuration bundle is held while its request is up, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_hold"]
to = ["u_cfg_cdc.status"]
reason = "the status snapshot is held while its request is up, and the APB side takes it on the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "scan data reaches a flop only while scan_en shifts, and scan_en is 0 in the functional mode"

[power]
workload = "test=workload"
