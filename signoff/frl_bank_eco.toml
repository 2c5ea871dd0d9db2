# Sign-off of the flow bank partition after the tarpit window ECO
# The design, bench and case files are the patched copy that make eco-src
# writes to build/eco/src. The rest is the frozen bank's configuration.
include = ["signoff/frl_bank.limits.toml", "signoff/frl_bank_common.toml"]
design = "eco/frl_bank.json"

[files]
synth = "build/eco/build/frl_bank/synth.v"
odb = "build/eco/build/frl_bank/6_final.odb"
gds = "build/eco/build/frl_bank/6_final.gds"

# Against the frozen layout
# The ECO adds 16 cells (eco_*) beside the changed flops, in gaps cut into
# the fill, and moves no other cell. The fill placed again around them comes
# back under the names it had, so no start cell counts as removed, and the
# spares keep their ties: no exception is needed.
[frozen]
start = "build/eco/frozen/frl_bank.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_moved"
max = 0
