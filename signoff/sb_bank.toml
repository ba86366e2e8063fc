# Sortie-SB bank partition sign-off
include = ["signoff/sb_bank.limits.toml", "signoff/sb_bank.shared.toml"]
design = "designs/sb_bank.json"

[files]
synth = "build/sb_bank/synth.v"
odb = "build/sb_bank/final.odb"
gds = "build/sb_bank/final.gds"
