# Sign-off of the flow bank partition: the part that the frozen bank and
# the bank after the tarpit window ECO share. Each of signoff/frl_bank.toml
# and signoff/frl_bank_eco.toml includes it beside the specification's
# limits.

# Port budgets
# The team's, as the plan derives them from the floorplan.

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

[[timing.port]]
name = ["ring_*", "scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frl_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frl_bank.shift.sdc"]

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# The header store lives in the ACK partition, which the top's bench holds.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical stages swap every flop but the synchronisers for a scan flop and stitch the chains after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "each reset pin goes straight into its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_node.request_reg", "*u_ring_node.closed_seen_reg", "*ring_reset*.reset_n_second_reg", "*u_ring_node.acknowledge_reg", "*u_ring_node.core_ready_reg"]
reason = "the ring node's request, acknowledge, open and closed levels and the synchronised ring reset each cross in a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_node.request_write_reg", "*u_ring_node.request_address*", "*u_ring_node.request_data*", "*u_ring_node.acknowledge_data*"]
reason = "held handshake data: the core side takes the request fields only after the request has passed its synchroniser, and the ring side takes the read data only after the acknowledge has"

# Coverage exclusions
[[coverage.exclude]]
module = "frl_bank_arbiter"
text = ["else if (!(&release_wait))"]
reason = "A waiting release forces a lane cycle at a count of 14 and, as it comes first, takes the next free cycle, so the 5-bit count never reaches 31 and the hold at saturation is never used."

[[coverage.exclude]]
module = "frl_bank_arbiter"
text = ["else if (!(&command_wait))"]
reason = "A ring command forces lane cycles from a count of 62, and from then on every other lane cycle is free. Only a release goes ahead of it, and the four-entry release queue, refilled at most once in three cycles, can offer at most 26 releases for the 32 free cycles before the 7-bit count would reach 127."
