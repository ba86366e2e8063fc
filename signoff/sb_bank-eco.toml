# Sortie-SB bank partition sign-off, watermark ECO of release 1.1
include = ["signoff/sb_bank.limits.toml", "signoff/sb_bank.shared.toml"]
design = "build/eco/source/designs/sb_bank.json"

[files]
synth = "build/eco/sb_bank/synth.v"
odb = "build/eco/sb_bank/final.odb"
gds = "build/eco/sb_bank/final.gds"

# Release 1.0's routed bank, which the ECO edits
# The three registers of the watermark's bit 5 are the only start cells
# that the ECO removes, and their clock pins the only sinks that the
# clock tree loses.
[frozen]
start = "build/sb_bank/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["control[5]$_SDFFE_PN0P_", "u_ring_node.control_held[5]$_DFFE_PP_", "u_ring_node.control_ring[5]$_SDFFE_PN0P_"]
reason = "the top places the bank by its 1.0 abstract and balances its clock to the 1.0 tree, so the ECO adds cells only in free sites, and removes only the three registers of the watermark's bit 5, which saturation at 25 leaves at 0"

# Saturation: an OA211 and an OR2 decide it, an inverter gives its
# complement, five gates set the written bits 0 to 4, and a tie cell
# clears bit 5. Bit 5 removal: a tie cell for each removed register's
# logic loads.
[[goal]]
figure = "cells_added"
max = 12

# The three registers of bit 5
[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The saturation step's nets (15 changed and 26 touched up by the
# detailed router, 41 in run r31) and the removal's 15 changed nets (three
# clock nets, two scan enable nets, the four nets that the moved chain
# pins left or joined, and the removed registers' data and output nets),
# 50 in all in run r35
[[goal]]
figure = "nets_rerouted"
max = 55
