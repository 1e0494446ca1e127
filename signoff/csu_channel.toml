include = "signoff/csu_channel.limits.toml"
design = "designs/csu_channel.json"

[files]
synth = "build/csu_channel/synth.v"
def = "build/csu_channel/final.def"
gds = "build/csu_channel/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
