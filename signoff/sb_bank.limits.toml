# Sortie-SB bank partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size of one bank: twice the estimate of 24,000 cells
cells = 48000

[limits]
# static drop inside the partition; the top has 2.5% of the 3% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# the specification's assumption for each SRAM macro
macro_mw.fakeregfile_128x64 = 3.0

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

# outline: 54% utilization of the placed cells, taps and macros
# (about 5,480 um2 of them, so a core of about 70.4 x 143.9 um and a die of
# about 72.6 x 146.1 um)
[[goal]]
figure = "die_area_um2"
max = 10650
