include = "signoff/bp_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/bp_slice/1_synth.v"
def = "build/bp_slice/6_final.def"
gds = "build/bp_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

[[coverage.exclude]]
module = "bp_ahb_bridge"
text = ["default:"]
reason = "the access state is reset to IDLE and only ever loaded with one of its seven named codes, so no input reaches the default arm of its case"
