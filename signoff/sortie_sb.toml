# Sortie-SB top level

include = ["signoff/sortie_sb.limits.toml", "signoff/sortie_sb.shared.toml"]
design = "designs/sortie_sb.json"

# About 207,000 cells flat with eight hardened banks
patience = 6

# The layout is read from the top flow's build folder and the bank's views
# from the bank flow's, which a trial run can name instead with
# -D build=FOLDER and -D bank_views=FOLDER
[vars]
build = "build/sortie_sb"
bank_views = "build/sb_bank/views"
bank_report = "build/signoff/sb_bank/report.json"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
