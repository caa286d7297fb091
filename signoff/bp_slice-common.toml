# tables of the design that both outlines share: modes, macros, inserted scan,
# coverage, allowances and crossings
design = "design.json"
patience = 3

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
text = ["default: state <= IDLE"]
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
to = ["u_reset_sync_hclk.first_stage", "u_reset_sync_hclk.second_stage", "u_reset_sync_fabric_clk.first_stage", "u_reset_sync_fabric_clk.second_stage"]
reason = "the fabric reset synchronizer, and its copy in the clk domain that the loader reads only while the compute reset is asserted, to tell a system reset from a compute reset alone"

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
