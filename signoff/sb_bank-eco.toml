# Sortie-SB bank partition sign-off, watermark ECO of release 1.1
include = ["signoff/sb_bank.limits.toml", "signoff/sb_bank.shared.toml"]
design = "build/eco/source/designs/sb_bank.json"

[files]
synth = "build/eco/sb_bank/synth.v"
odb = "build/eco/sb_bank/final.odb"
gds = "build/eco/sb_bank/final.gds"

# Release 1.0's routed bank, which the ECO edits
[frozen]
start = "build/sb_bank/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the top places the bank by its 1.0 abstract and balances its clock to the 1.0 tree, so the ECO only adds cells in free sites and routes their nets"

# Saturation logic: an OA211 and an OR2 decide it, an inverter gives its
# complement, five gates set the written bits 0 to 4, and a tie cell
# clears bit 5
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The six data nets that gain loads, six written nets to the flops' logic
# and the three nets of the saturation decision, and the nets that the
# incremental detailed router touches up as it runs (26 more in
# run r30, a few segments each by one pin, 11 of them clock nets, with the
# bank's clock latency and timing unchanged)
[[goal]]
figure = "nets_rerouted"
max = 45
