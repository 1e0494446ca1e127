include = ["signoff/shendi_csu.limits.toml", "signoff/shendi_csu.bumps.toml"]
design = "designs/shendi_csu.json"

[files]
synth = "build/shendi_csu/synth.v"
def = "build/shendi_csu_lowleak/final.def"
gds = "build/shendi_csu_lowleak/final.gds"

# Release 1.3 swaps cells of release 1.2's routed top for their twins of a
# higher threshold, which differ from them in the implant layers alone, and
# places the swapped partition, whose abstract is release 1.2's.
[frozen]
start = "build/shendi_csu/final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a threshold swap on release 1.2's routed top: cells change flavour in place, with their fillers, and no wire or via moves"

# Release 1.2's strip leakage at SS less 40% of what its cells that may be
# swapped leak (636.6 uW less 0.4 x 587.8 uW), and its power, which counts
# each partition with its own run, less that and six times the partition's
# 40% (281.18 mW less 0.235 mW and 6 x 0.360 mW)
[[goal]]
figure = "leakage_power_mw"
max = 0.401

[[goal]]
figure = "power_mw"
max = 278.78

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "csu_channel"
lef = "build/csu_channel_lowleak/views/routed/csu_channel.lef"
gds = "build/csu_channel_lowleak/final.gds"
lib = { slow = "build/csu_channel_lowleak/views/routed/csu_channel_SS.lib", typical = "build/csu_channel_lowleak/views/routed/csu_channel_TT.lib", fast = "build/csu_channel_lowleak/views/routed/csu_channel_FF.lib" }
report = "build/signoff/csu_channel_lowleak/report.json"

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

# coverage: scan-only paths
[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_out_n = test_mode ? rst_in_n : stage2;"]
reason = "test_mode is a scan input, held at 0 in functional operation as [[inserted]] says; the bypass of the synchronizer acts only in scan mode"

[[coverage.exclude]]
module = "core_reset"
text = ["assign core_rst_n = test_mode ? rst_n : derived_rst_n;"]
reason = "test_mode is a scan input, held at 0 in functional operation as [[inserted]] says; the bypass of the reset delay acts only in scan mode"

# clock-domain crossings of the register port, and the raw resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_cfg_fabric.done"]
reason = "the four-phase request and its completion, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.hold_write"]
to = ["u_cfg_fabric.access_addr", "u_cfg_fabric.access_wdata", "u_cfg_fabric.access_write"]
reason = "held stable by the register port from before the request rises until the completion is seen; the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_fabric.read_data"]
to = ["u_reg_port.read_data"]
reason = "held by the fabric while the completion is high; the port loads it on the synchronized completion"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_port_reset.stage1", "u_reg_port.u_port_reset.stage2"]
modes = ["func"]
reason = "reg_rst_n is asynchronous; it clears the reg_clk reset synchronizer, which releases it in step with reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_rst_sync.stage1", "u_reg_port.u_core_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous; it enters the core reset synchronizer and the register port's block on new acknowledges, each a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset.spread_first"]
modes = ["func"]
reason = "rst_n reaches the reset's distribution flops only through the scan bypass of core_reset, which test_mode selects; in function test_mode is 0 and they take the synchronized, delayed reset"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
modes = ["func"]
reason = "scan inputs feed the partitions' chains, which capture them only with scan_en high; in function scan_en is 0"
