# Sortie-SB top level

include = "signoff/sortie_sb.limits.toml"
design = "designs/sortie_sb.json"

# About 207,000 cells flat with eight hardened banks
patience = 6

# The layout is read from the top flow's build folder, which a trial run can
# name instead with -D build=FOLDER
[vars]
build = "build/sortie_sb"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sortie_sb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sortie_sb.shift.sdc"]

# Ports that the specification gives no budget in functional mode
# The clocks and the asynchronous resets take the same mid-size driver as the
# other ports, and the scan ports, which only shift mode times, their load.
[[timing.port]]
name = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_in*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
load_ff = 10

# Register files inside every bank
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Bank partition, as the bank flow writes its views
[[macro]]
name = "sb_bank"
lef = "build/sb_bank/views/sb_bank.lef"
gds = "build/sb_bank/views/sb_bank.gds"
lib = { slow = "build/sb_bank/views/sb_bank_SS.lib", typical = "build/sb_bank/views/sb_bank_TT.lib", fast = "build/sb_bank/views/sb_bank_FF.lib" }

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops join the bank chains when they are stitched by location after placement"

# Resets reach only the reset synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through sb_reset_sync"

# Test mode passes the reset ports straight to the registers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

# Each domain's synchronized reset, brought into the other
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_second", "u_ring.u_ring_reset.u_second"]
to = ["u_ring.u_core_alive_ring.first_stage", "u_ring.u_ring_alive_core.first_stage"]
reason = "two-flop synchronizers of the other domain's synchronized reset"

# Handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control_request", "u_ring.control_ack", "u_ring.status_request", "u_ring.status_ack"]
reason = "request and acknowledge toggles of the ring node's handshakes"

# Held CONTROL and STATUS copies
[[crossing]]
scheme = "qualified"
from = ["u_ring.control_held", "u_ring.status_held"]
reason = "held copies that the far side loads only after the synchronized request toggles"

[power]
mode = "func"

# Bumps on M9, from the specification's power section
# VSS in the even columns at x = 16 + 80 i um and VDD in the odd ones at
# x = 56 + 80 i um, with three bumps a column at y = 33, 73 and 113 um.
sources.VDD = [
  ["M9", 56.0, 33.0], ["M9", 56.0, 73.0], ["M9", 56.0, 113.0],
  ["M9", 136.0, 33.0], ["M9", 136.0, 73.0], ["M9", 136.0, 113.0],
  ["M9", 216.0, 33.0], ["M9", 216.0, 73.0], ["M9", 216.0, 113.0],
  ["M9", 296.0, 33.0], ["M9", 296.0, 73.0], ["M9", 296.0, 113.0],
  ["M9", 376.0, 33.0], ["M9", 376.0, 73.0], ["M9", 376.0, 113.0],
  ["M9", 456.0, 33.0], ["M9", 456.0, 73.0], ["M9", 456.0, 113.0],
  ["M9", 536.0, 33.0], ["M9", 536.0, 73.0], ["M9", 536.0, 113.0],
  ["M9", 616.0, 33.0], ["M9", 616.0, 73.0], ["M9", 616.0, 113.0],
  ["M9", 696.0, 33.0], ["M9", 696.0, 73.0], ["M9", 696.0, 113.0],
]
sources.VSS = [
  ["M9", 16.0, 33.0], ["M9", 16.0, 73.0], ["M9", 16.0, 113.0],
  ["M9", 96.0, 33.0], ["M9", 96.0, 73.0], ["M9", 96.0, 113.0],
  ["M9", 176.0, 33.0], ["M9", 176.0, 73.0], ["M9", 176.0, 113.0],
  ["M9", 256.0, 33.0], ["M9", 256.0, 73.0], ["M9", 256.0, 113.0],
  ["M9", 336.0, 33.0], ["M9", 336.0, 73.0], ["M9", 336.0, 113.0],
  ["M9", 416.0, 33.0], ["M9", 416.0, 73.0], ["M9", 416.0, 113.0],
  ["M9", 496.0, 33.0], ["M9", 496.0, 73.0], ["M9", 496.0, 113.0],
  ["M9", 576.0, 33.0], ["M9", 576.0, 73.0], ["M9", 576.0, 113.0],
  ["M9", 656.0, 33.0], ["M9", 656.0, 73.0], ["M9", 656.0, 113.0],
]
