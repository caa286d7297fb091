include = "signoff/bp_slice.limits.toml"
name = "bp_slice-saturation"
design = "patched/saturation/design.json"
patience = 3

[vars]
release = "build/bp_slice"
variant = "build/bp_slice_saturation"

[files]
synth = "$variant/synth/1_synth.v"
def = "$variant/6_final.def"
gds = "$variant/6_final.gds"

[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "outline", "pins", "pin_order"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the saturation flag is made in metal on the signed-off release 1.1 layout: every cell, tie and fill cell stays in place and the patched nets are routed anew on the signal layers, while V7 to M9, which carry only the supply mesh, stay as they were"

# a metal-only ECO adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

[[allow]]
what = "unread_input"
names = ["s_ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which a subordinate of single-word registers answers alike, so only htrans[1] is read"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_regs.acknowledge", "u_regs.interrupt_request"]
reason = "the four-phase request and acknowledge of the configuration bridge, and the interrupt request, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync_hclk.first_stage", "u_reset_sync_hclk.second_stage"]
reason = "the fabric reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_clk.first_stage", "u_reset_sync_clk.second_stage", "u_bridge.u_compute_reset_catch.first_stage", "u_bridge.u_compute_reset_catch.second_stage"]
reason = "the compute reset synchronizer, and the catcher that passes a compute reset to the fabric domain through two more hclk flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_address", "u_bridge.request_write", "u_bridge.request_write_data"]
reason = "held fields that load only while the request and the synchronized acknowledge are low; the compute side takes them after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_read_data", "u_regs.response_error"]
reason = "held answer that loads only when the compute side raises the acknowledge; the bridge takes it after its synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset asserts asynchronously through the clear of its synchronizer and reaches every synchronous reset and clock-gate enable of the domain; it is held for two clk edges at least, and its release is synchronous"
