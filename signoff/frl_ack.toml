# Sign-off of the ACK builder partition
include = "signoff/frl_ack.limits.toml"
design = "designs/frl_ack.json"

[files]
synth = "build/frl_ack/synth.v"
odb = "build/frl_ack/6_final.odb"
gds = "build/frl_ack/6_final.gds"

# Port budgets
# The team's, as the plan derives them from the floorplan.

[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.4717]

[[timing.port]]
name = "free_valid"
modes = ["func"]
output_ns = [0.0, 0.566]

[[timing.port]]
name = ["hdr_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.283]
output_ns = [0.0, 0.283]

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
sdc = ["constraints/frl_ack.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frl_ack.shift.sdc"]

# Memories
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# The token, profile and tarpit memories live in the banks, which the top's
# bench holds.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical stages swap every flop but the synchronisers for a scan flop and stitch the chains after placement"

# Fixed fields of the ACK frame
# Where both beats carry the same fixed value in a bit, synthesis ties the
# output off.
[[allow]]
what = "constant_output"
names = ["ack_data[113]", "ack_data[115]"]
reason = "IPv4 header length 5 in byte 14 of the first beat, whose bits 3 and 1 are 0 as in the TCP data offset byte 0x50 of the second beat"

[[allow]]
what = "constant_output"
names = ["ack_data[117]", "ack_data[118]", "ack_data[119]"]
reason = "IPv4 version 4 in byte 14 of the first beat, whose bits 7:5 (0, 1, 0) equal those of the TCP data offset 5 in the second beat"

[[allow]]
what = "constant_output"
names = ["ack_data[160]", "ack_data[161]", "ack_data[162]", "ack_data[163]", "ack_data[164]", "ack_data[165]", "ack_data[167]", "ack_data[168]", "ack_data[169]", "ack_data[170]", "ack_data[171]", "ack_data[172]", "ack_data[173]", "ack_data[174]", "ack_data[175]"]
reason = "IPv4 flags and fragment offset 0x4000 (don't fragment) in bytes 20 and 21 of the first beat, which match the urgent pointer 0 of the second beat in every bit but don't fragment"

[[allow]]
what = "constant_output"
names = ["ack_data[176]", "ack_data[177]", "ack_data[178]", "ack_data[179]", "ack_data[180]", "ack_data[181]", "ack_data[183]"]
reason = "IPv4 time to live 64 in byte 22 of the first beat, which matches the zero byte of the second beat in every bit but bit 6"

[[allow]]
what = "constant_output"
names = ["ack_data[184]", "ack_data[187]", "ack_data[188]", "ack_data[189]", "ack_data[190]", "ack_data[191]"]
reason = "IPv4 protocol 6 in byte 23 of the first beat, which matches the zero byte of the second beat in every bit but bits 2 and 1"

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
module = "frl_ack_egress"
text = ["lane == LAST_LANE ? '0 : lane + 1'b1"]
reason = "With the one ACK lane that the design is built with, lane 0 is also the last lane, so the turn always wraps to 0."
