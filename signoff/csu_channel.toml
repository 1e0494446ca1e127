include = "signoff/csu_channel.limits.toml"
design = "designs/csu_channel.json"

[files]
synth = "build/csu_channel/synth.v"
def = "build/csu_channel/final.def"
gds = "build/csu_channel/final.gds"

# Release 1.2 is a metal-only change on release 1.1's routed partition,
# which flow/patch.mk rebuilds from its commit. The patch changes M1 to M3,
# V1 and V2; the check holds every other layer unchanged.
[frozen]
start = "build/release_1.1/tree/build/csu_channel/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the retrace park of release 1.2 on spare cells: its new wires run on M2 and M3 with every old wire held, so M1 to M3, V1 and V2 change and every other layer stays as it was"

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
