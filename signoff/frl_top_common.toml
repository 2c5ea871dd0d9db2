# Sign-off of the top level: the part that the frozen top and the top
# after the tarpit window ECO share. Each of signoff/frl_top.toml and
# signoff/frl_top_eco.toml includes it beside the specification's limits.

# Port budgets of the scan pins in functional mode, and drivers and loads
# of the pins that the specification's budgets leave out
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]", "scan_in[2]", "scan_out[2]", "scan_in[6]", "scan_out[6]", "scan_in[10]", "scan_out[10]", "scan_in[14]", "scan_out[14]", "scan_in[18]", "scan_out[18]"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2358]
output_ns = [0.0, 0.2358]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frl_top.shift.sdc"]

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical stages swap the top's own flops, synchronisers aside, for scan flops and stitch its two chains after placement; the partitions' chains pass straight through"

# Descriptor fields that the block does not use
[[allow]]
what = "unread_input"
names = ["desc_data[147]", "desc_data[148]", "desc_data[149]", "desc_data[150]", "desc_data[151]", "desc_data[152]", "desc_data[153]", "desc_data[154]", "desc_data[155]", "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]", "desc_data[160]", "desc_data[161]", "desc_data[162]", "desc_data[163]", "desc_data[164]", "desc_data[165]", "desc_data[166]", "desc_data[167]", "desc_data[168]", "desc_data[169]", "desc_data[170]", "desc_data[171]", "desc_data[172]", "desc_data[173]", "desc_data[174]", "desc_data[175]", "desc_data[176]", "desc_data[177]", "desc_data[178]", "desc_data[179]", "desc_data[180]", "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]", "desc_data[185]", "desc_data[186]", "desc_data[187]", "desc_data[188]", "desc_data[189]", "desc_data[190]", "desc_data[191]"]
reason = "descriptor bits 191:147 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]"]
reason = "the TCP window is carried by the parser but not used"

[[allow]]
what = "unread_input"
names = ["desc_data[107]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]"]
reason = "the rate limiter and the tarpit act on SYN and RST alone, so FIN, PSH, ACK, URG, ECE and CWR are not used"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_core_reset_sync.reset_n_first_reg", "u_ring_reset_sync.reset_n_first_reg"]
reason = "each reset pin goes straight into the top's own two-flop synchroniser"

# The partitions' synchronisers sit inside their views, so the top can only
# take these on the reason. Each partition's own run checks them as resets.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_bank*.rst_core_n", "u_bank*.rst_ring_n", "u_ack.rst_core_n", "u_ack.rst_ring_n"]
reason = "the top passes the raw reset pins unsynchronised to every bank and to the ACK partition, and each partition takes them straight into its own two-flop reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.request_reg", "u_node.closed_seen_reg", "u_ring_reset_sync.reset_n_second_reg", "u_node.acknowledge_reg", "u_node.core_ready_reg"]
reason = "the top ring node's request, acknowledge, open and closed levels and the synchronised ring reset each cross in a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_node.request_write_reg", "u_node.request_address*", "u_node.request_data*", "u_node.acknowledge_data*"]
reason = "held handshake data of the top ring node: the core side takes the request fields only after the request has passed its synchroniser, and the ring side takes the read data only after the acknowledge has"

# Scan inputs in functional mode
# The func constraints leave the scan paths' setup to shift mode, so the
# scan inputs read as asynchronous there. scan_en is held at 0 in that
# mode, no scan flop selects its SI pin, and the testbench checks that
# scan_en stays low in every functional run.
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs carry no data in functional mode, where scan_en is held at 0 by case analysis"

# Tied ACK frame bits
[[crossing]]
scheme = "static"
from = ["u_ack.ack_data[113]", "u_ack.ack_data[115]", "u_ack.ack_data[117]", "u_ack.ack_data[118]", "u_ack.ack_data[119]", "u_ack.ack_data[160]", "u_ack.ack_data[161]", "u_ack.ack_data[162]", "u_ack.ack_data[163]", "u_ack.ack_data[164]", "u_ack.ack_data[165]", "u_ack.ack_data[167]", "u_ack.ack_data[168]", "u_ack.ack_data[169]", "u_ack.ack_data[170]", "u_ack.ack_data[171]", "u_ack.ack_data[172]", "u_ack.ack_data[173]", "u_ack.ack_data[174]", "u_ack.ack_data[175]", "u_ack.ack_data[176]", "u_ack.ack_data[177]", "u_ack.ack_data[178]", "u_ack.ack_data[179]", "u_ack.ack_data[180]", "u_ack.ack_data[181]", "u_ack.ack_data[183]", "u_ack.ack_data[184]", "u_ack.ack_data[187]", "u_ack.ack_data[188]", "u_ack.ack_data[189]", "u_ack.ack_data[190]", "u_ack.ack_data[191]"]
reason = "the ACK partition ties these ack_data bits to fixed fields of the frame, so they never change and its timing view gives them no clock"

# Coverage exclusions
[[coverage.exclude]]
module = "frl_ack_egress"
text = ["lane == LAST_LANE ? '0 : lane + 1'b1"]
reason = "With the one ACK lane that the design is built with, lane 0 is also the last lane, so the turn always wraps to 0."

[[coverage.exclude]]
module = "frl_bank_arbiter"
text = ["else if (!(&release_wait))"]
reason = "A waiting release forces a lane cycle at a count of 14 and, as it comes first, takes the next free cycle, so the 5-bit count never reaches 31 and the hold at saturation is never used."

[[coverage.exclude]]
module = "frl_bank_arbiter"
text = ["else if (!(&command_wait))"]
reason = "A ring command forces lane cycles from a count of 62, and from then on every other lane cycle is free. Only a release goes ahead of it, and the four-entry release queue, refilled at most once in three cycles, can offer at most 26 releases for the 32 free cycles before the 7-bit count would reach 127."
