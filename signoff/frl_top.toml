# Sign-off of the top level
include = ["signoff/frl_top.limits.toml", "signoff/frl_top_common.toml", "signoff/frl_top_bumps.toml"]
design = "designs/frl_top.json"

[files]
synth = "build/frl_top/synth.v"
odb = "build/frl_top/6_final.odb"
gds = "build/frl_top/6_final.gds"

# Hardened partitions
[[macro]]
name = "frl_bank"
lef = "build/frl_bank/frl_bank.lef"
gds = "build/frl_bank/6_final.gds"
lib = { slow = "build/frl_bank/frl_bank.ss.lib", typical = "build/frl_bank/frl_bank.tt.lib", fast = "build/frl_bank/frl_bank.ff.lib" }

[[macro]]
name = "frl_ack"
lef = "build/frl_ack/frl_ack.lef"
gds = "build/frl_ack/6_final.gds"
lib = { slow = "build/frl_ack/frl_ack.ss.lib", typical = "build/frl_ack/frl_ack.tt.lib", fast = "build/frl_ack/frl_ack.ff.lib" }
