include = "signoff/csu_channel.limits.toml"
design = "designs/csu_channel.json"

[files]
synth = "build/csu_channel/synth.v"
def = "build/csu_channel_lowleak/final.def"
gds = "build/csu_channel_lowleak/final.gds"

# Release 1.3 swaps cells of release 1.2's routed partition for their twins
# of a higher threshold, which differ from them in the implant layers alone.
[frozen]
start = "build/csu_channel/final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a threshold swap on release 1.2's routed partition: cells change flavour in place, with their fillers, and no wire or via moves"

# Release 1.2's leakage at SS less 40% of what the cells that may be swapped
# leak (1958.8 uW less 0.4 x 900.6 uW), and its power less the same
[[goal]]
figure = "leakage_power_mw"
max = 1.598

[[goal]]
figure = "power_mw"
max = 45.05

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[mode]]
name = "func"
sdc = ["constraints/csu_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csu_channel.sdc"]

# partition budgets, derived from the top's in the constraints notes
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["adc_data", "sweep_start", "rst_n", "delta_valid", "delta_rate", "delta_offset", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["fit_valid", "fit_rate", "fit_offset", "cfg_ack", "cfg_rdata", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 6

[[timing.port]]
name = ["dac_code", "dac_load"]
modes = ["func"]
output_ns = [0.0, 0.395]
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# coverage: code that no input reaches
[[coverage.exclude]]
module = "channel_regs"
text = ["if (lanes_busy) begin"]
reason = "the lanes take every start that the registers give (start_update already requires them idle and no sweep_start), so busy is always high in RUN_WAIT"
