# Sign-off of the top level after the tarpit window ECO
# The design, bench and case files are the patched copy that make eco-src
# writes to build/eco/src, and all four bank placements hold the ECO bank.
# The ACK partition is unchanged and keeps its frozen views. The rest is
# the frozen top's configuration.
include = ["signoff/frl_top.limits.toml", "signoff/frl_top_common.toml", "signoff/frl_top_bumps.toml"]
design = "eco/frl_top.json"

[files]
synth = "build/eco/build/frl_top/synth.v"
odb = "build/eco/build/frl_top/6_final.odb"
gds = "build/eco/build/frl_top/6_final.gds"

# Against the frozen top
# The ECO changes no pin and no outline of the bank (make eco-frl_top
# compares the two LEFs), and the frozen routed top meets timing against
# the ECO bank's views (eco/top_eco.tcl), so the top keeps its own cells,
# places, wires and netlist. Its GDS takes in the ECO bank's. The ECO starts
# from the frozen top's routed and repaired database (make eco-frl_top copies
# it to build/eco/build/frl_top/5_frozen.odb) and runs the final stage again,
# so that database is the start.
[frozen]
start = "build/eco/build/frl_top/5_frozen.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Hardened partitions
[[macro]]
name = "frl_bank"
lef = "build/eco/build/frl_bank/frl_bank.lef"
gds = "build/eco/build/frl_bank/6_final.gds"
lib = { slow = "build/eco/build/frl_bank/frl_bank.ss.lib", typical = "build/eco/build/frl_bank/frl_bank.tt.lib", fast = "build/eco/build/frl_bank/frl_bank.ff.lib" }
report = "build/signoff/frl_bank_eco/report.json"

[[macro]]
name = "frl_ack"
lef = "build/frl_ack/frl_ack.lef"
gds = "build/frl_ack/6_final.gds"
lib = { slow = "build/frl_ack/frl_ack.ss.lib", typical = "build/frl_ack/frl_ack.tt.lib", fast = "build/frl_ack/frl_ack.ff.lib" }
