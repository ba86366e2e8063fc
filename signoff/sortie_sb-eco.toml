# Sortie-SB top level sign-off, with the bank of the watermark ECO of release 1.1

include = ["signoff/sortie_sb.limits.toml", "signoff/sortie_sb.shared.toml"]
design = "build/eco/source/designs/sortie_sb.json"

# About 207,000 cells flat with eight hardened banks
patience = 6

# The top's layout is release 1.0's, read from its final DEF with the
# edited bank's abstract, and the bank's views are the ECO's
[vars]
build = "build/sortie_sb"
bank_views = "build/eco/sb_bank/views"
bank_report = "build/signoff/sb_bank-eco/report.json"

[files]
synth = "build/eco/sortie_sb_synth/synth.v"
odb = "build/eco/sortie_sb/final.odb"
gds = "build/eco/sortie_sb/final.gds"

# Release 1.0's top, which the ECO leaves as it is
[frozen]
start = "build/sortie_sb/final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the ECO changes only the bank, whose abstract and pins are those of release 1.0"

# The top takes the edited bank as it stands, with no cell or wire of its own changed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
