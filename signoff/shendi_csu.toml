include = "signoff/shendi_csu.limits.toml"
design = "designs/shendi_csu.json"

[files]
synth = "build/shendi_csu/synth.v"
def = "build/shendi_csu/final.def"
gds = "build/shendi_csu/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "csu_channel"
lef = "build/csu_channel/views/csu_channel.lef"
gds = "build/csu_channel/final.gds"
lib = { slow = "build/csu_channel/views/csu_channel_SS.lib", typical = "build/csu_channel/views/csu_channel_TT.lib", fast = "build/csu_channel/views/csu_channel_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[mode]]
name = "func"
sdc = ["constraints/shendi_csu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shendi_csu.sdc"]

# drivers and loads of the top's ports, as in the constraints notes
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["adc0_data", "adc1_data", "adc2_data", "adc3_data", "adc4_data", "adc5_data", "rst_n", "reg_rst_n", "reg_req", "reg_write", "reg_addr", "reg_wdata", "scan_en", "test_mode", "scan_in"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["dac0_code", "dac0_load", "dac1_code", "dac1_load", "dac2_code", "dac2_load", "dac3_code", "dac3_load", "dac4_code", "dac4_load", "dac5_code", "dac5_load", "sweep_sync", "sweep_active", "reg_ack", "reg_rdata", "scan_out"]
load_ff = 10

# shift budgets: 4,000 ps for every clocked port
[[timing.port]]
name = ["adc0_data", "adc1_data", "adc2_data", "adc3_data", "adc4_data", "adc5_data", "reg_req", "reg_write", "reg_addr", "reg_wdata", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["dac0_code", "dac0_load", "dac1_code", "dac1_load", "dac2_code", "dac2_load", "dac3_code", "dac3_load", "dac4_code", "dac4_load", "dac5_code", "dac5_load", "sweep_sync", "sweep_active", "reg_ack", "reg_rdata", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]
