# Sortie-SB top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 15,000 cells
cells = 30000

[limits]
# static drop at the top; the partition has 0.5% of the 3% per rail
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# request and response ports, from the far crossbar
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# drain ports, to the abutting L2 slices
[[timing.port]]
name = "drain*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput and latency, from the testbench
[[goal]]
figure = "bench_sustained_gbps"
min = 64.0

[[goal]]
figure = "bench_probe_latency_max"
max = 13

[[goal]]
figure = "bench_probe_latency_spread"
max = 0

[[goal]]
figure = "bench_fence_latency_max"
max = 7

# outline: the strip of eight partitions, each at 54% utilization of its
# placed cells and macros (about 72.6 x 146.1 um), with the 12 um channels,
# the centre and the bands (about 764.7 x 157.7 um)
[[goal]]
figure = "die_area_um2"
max = 120700
