# Sign-off of the flow bank partition
include = ["signoff/frl_bank.limits.toml", "signoff/frl_bank_common.toml"]
design = "designs/frl_bank.json"

[files]
synth = "build/frl_bank/synth.v"
odb = "build/frl_bank/6_final.odb"
gds = "build/frl_bank/6_final.gds"
