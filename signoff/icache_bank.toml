# Sign-off of the bank partition, hardened once and placed four times
include = "signoff/icache_bank.limits.toml"
design = "designs/icache_bank.json"

[files]
synth = "build/icache_bank/1_synth.v"
odb = "build/icache_bank/6_final.odb"
gds = "build/icache_bank/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/icache_bank_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/icache_bank_scan_shift.sdc"]

# Port budgets of the bank
# Every port is registered inside the bank. A core budget covers the worst delay outside the bank over the
# four placements in the final top of the raised-budget trial, plus 40 ps for a later ECO at the top,
# rounded up to 10 ps. A ring hop between nodes keeps 4.0 ns outside, which leaves 970 ps inside.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.17]

[[timing.port]]
name = "cfg_ready"
modes = ["func"]
output_ns = [0.0, 0.37]

# The bank's resets come from the top's reset pipelines, one register stage before the bank.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan pins take the budget of their chain's clock in func, and the tester's in scan_shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 2.0]

# While the chains shift, every other port carries the scan data's budget.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of the neighbours, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAMs, with the project's models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The bench tests the bank where it stands, inside the top, which holds the fill-buffer macros
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement, so the RTL ties scan_out low and leaves scan_in unread"

# Crossings of the ring node's configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_crossing.request"]
to = ["u_node.u_crossing.u_request_sync.stage[0]"]
reason = "the configuration request enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_crossing.acknowledge"]
to = ["u_node.u_crossing.u_acknowledge_sync.stage[0]"]
reason = "the acknowledge returns to the ring domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst"]
to = ["u_node.u_crossing.u_core_rst_sync.stage[0]"]
reason = "the core reset, already synchronous to clk, enters the ring domain through a two-flop synchronizer to return the ring side of the handshake to idle"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_crossing.send_register*"]
reason = "the core loads the send register only when the synchronized request rises, and the ring side changes it only while request and acknowledge are low"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_crossing.hold_register*"]
reason = "the ring side copies the holding register only when the synchronized acknowledge is high, and the core writes it only as it raises the acknowledge"
