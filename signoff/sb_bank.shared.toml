# Sortie-SB bank partition: modes, ports and crossings of every release

[[mode]]
name = "func"
sdc = ["constraints/sb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at floorplan, and the four chains are stitched by location after placement"

# Port budgets for the worst of the eight placed contexts
# The defaults are the loosest of the entries below, which each tighten them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.07]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Lanes from the top's lane registers, which change no sooner than 25 ps
# after the clock in any of the eight contexts
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.025, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Chain inputs, which an outer bank's tie or a neighbour's output can
# change at the clock
[[timing.port]]
name = ["rsp_in*", "zero_in*", "hold_in*"]
modes = ["func"]
input_ns = [0.0, 0.07]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Own register to each chain output, for the outer context
[[timing.port]]
name = "rsp_out*"
modes = ["func"]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "zero_out*"
modes = ["func"]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hold_out*"
modes = ["func"]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Bank number strap, tied at the top: the constraints clock it from the
# core clock 100 ps after the edge so that the registers that it alone
# feeds are timed, and hold does not apply to a constant
[[timing.port]]
name = "bank_id*"
modes = ["func"]
input_ns = [0.025, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Drain port to the abutting L2 slice
# The specification's 350 ps at the top's pins, plus about 60 ps for the
# top's port buffer and wire
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [-0.02, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Register ring, with 250 ps beyond the top's 4 ns for its port buffer and
# the wire along the strip, and ring_out held past the next stage's clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [-0.03, 4.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports, which shift only in shift mode
# Chain 3 counts from the ring clock with 4.25 ns in the functional mode,
# which this entry's 0.5 ns bounds from below.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.06, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift at 100 MHz, with the lanes as in the functional mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rsp_in*", "zero_in*", "hold_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan, drain and ring ports, with room for the top's port buffers and wires
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.06, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [-0.02, 4.15]
output_ns = [0.0, 4.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [-0.03, 4.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Resets, each through its own synchronizer of DFFASRHQNx1 stages
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through two DFFASRHQNx1 stages in the reset's own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets steady while it shifts"

# Each domain's synchronized reset, passed into the other's two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_second", "u_ring_node.u_ring_reset.u_second"]
modes = ["func"]
reason = "a handshake is held in reset on both sides while either domain is in reset"

# Request and acknowledge toggles of the CONTROL and STATUS handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control_request", "u_ring_node.control_ack", "u_ring_node.status_request", "u_ring_node.status_ack"]
reason = "each toggle crosses into a two-flop synchronizer of the other domain"

# Held copies of CONTROL and STATUS
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_held", "u_ring_node.status_held"]
reason = "loaded only while the handshake is idle, and copied across only after the synchronized request toggles"

# Bank number strap
[[crossing]]
scheme = "static"
from = ["bank_id"]
reason = "tied at the top for each of the eight instances and never changes"
