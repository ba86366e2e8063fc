# sb_bank functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate on the register files, whose only view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells fakeregfile_128x64/fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells fakeregfile_128x64/fakeregfile_128x64]

# Hold the scan enable off, except in the timing views, where it stays
# free so that one model serves both modes
if {![info exists ::writing_views]} {
  # Shift the chains only in shift mode, which has its own constraints
  set_case_analysis 0 [get_ports scan_en]
}

# Bypass the reset synchronizers only in test mode
# The views hold it off too, since the tester holds both resets steady while
# it shifts, and the resets then reach only their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set inputs [get_ports {lane* rsp_in* zero_in* hold_in* drain_ready ring_in_* bank_id* core_rst_n ring_rst_n scan_en test_mode scan_in*}]
set drain_outputs [get_ports {drain_valid drain_addr* drain_data* drain_mask*}]
set outputs [get_ports {rsp_out* zero_out* hold_out* ring_out_* scan_out*}]
# Leave every port undriven in the timing views, since write_timing_model
# would count the driver into each arc and the top drives the pins itself
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}
set_load 10 $outputs
set_load 5 $drain_outputs

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Lanes from the top's lane registers
set_input_delay {*}$core -max 550 [get_ports lane*]
# Expect no lane to change sooner than 25 ps after the clock. The top clocks
# its lane registers at the banks' mean register arrival, and their
# clock-to-output and wire took at least 34 ps to any bank's lane pin at the
# fast corner in the placed top, which leaves 9 ps for the top's clock skew.
set_input_delay {*}$core -min 25 [get_ports lane*]

# Chains through the banks
# One delay pair cannot hold in all eight contexts, because the arrival at a
# chain input grows by one partition crossing at each bank. The own register
# to each chain output is budgeted for the outer context (out by 250 ps), and
# the feedthrough from each chain input to its output gets its own 150 ps.
# The 30 ps setup uncertainty is taken once, at the top's center register,
# so the inputs arrive at 70 ps and leave the feedthrough its whole 150 ps.
set chain_inputs [get_ports {rsp_in* zero_in* hold_in*}]
set chain_outputs [get_ports {rsp_out* zero_out* hold_out*}]
set_input_delay {*}$core -max 70 $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max 750 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# Drain port to the abutting L2 slice
# The L2 slice has 350 ps at the top's drain pins, and the top's port
# buffer and its wire down the south band take about 60 ps more, so
# drain_ready arrives at the bank 410 ps after the clock.
set_input_delay {*}$core -max 410 [get_ports drain_ready]
# Allow drain_ready to change up to 20 ps before the registers' early mean,
# since it comes from the top's port buffer on the top's own tree, which
# can run a few ps ahead of the bank's at the fast corner.
set_input_delay {*}$core -min -20 [get_ports drain_ready]
# Leave the drain outputs the same 410 ps outside the bank, 350 ps for
# the L2 slice beyond the top's pins and 60 ps for the top's buffer and wire.
set_output_delay {*}$core -max 410 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# Scan ports, used only in shift mode, with the request ports' budget
# Chains 0 to 2 hold core flops and chain 3 the ring domain's, so chain 3's
# ports count from the ring clock, with the ring ports' budget.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max 500 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max 500 $core_scan_out
set_input_delay {*}$ring -max 4250 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 4250 [get_ports {scan_out[3]}]
# Hold each scan output 60 ps past the registers' early mean
# A chain's next register sits in the neighbouring bank or the top, whose
# late clock at SS runs up to 70 ps behind this bank's early mean.
set_output_delay {*}$core -min -60 $core_scan_out
set_output_delay {*}$ring -min -60 [get_ports {scan_out[3]}]

# Register ring
# The top's 4 ns at its ring pins, plus 250 ps for its port buffer and the
# wire along the strip to the end bank
set_input_delay {*}$ring -max 4250 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4250 [get_ports ring_out_*]
# Hold ring_out 30 ps past the registers' early mean, since the next
# bank's ring stage is clocked late by up to the tree's spread
set_output_delay {*}$ring -min -30 [get_ports ring_out_*]

# Bound the bank number strap
# bank_id is tied at the top and differs between the eight instances, so case
# analysis would time every bank as one of them. A bound of one core cycle
# keeps it timed with any value, and hold does not apply to a constant.
set_max_delay 1000 -ignore_clock_latency -from [get_ports bank_id*]
set_false_path -hold -from [get_ports bank_id*]

# Clock the strap from the core clock as well, so that the registers that
# it alone feeds (the bank bits of the drain address) are timed endpoints
set_input_delay {*}$core -max 100 [get_ports bank_id*]
set_input_delay {*}$core -min 0 [get_ports bank_id*]

# Bound the asynchronous resets to their synchronizers
# Each reset reaches only the RESETN pins of its synchronizer stages in this
# mode, and the bound names them, so nothing else is bounded from a reset.
# One core cycle keeps their recovery timed in the partition.
set reset_pins [get_pins {u_core_reset_sync.u_*/RESETN u_ring_node.u_ring_reset.u_*/RESETN}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to $reset_pins
# Removal at the synchronizers is their own release, one clock later.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to $reset_pins

# Bound the crossings between the core and the ring
# Data crosses on held values behind request and acknowledge handshakes with
# two-flop synchronizers, so no hold check applies. The bound of one core
# cycle keeps the held data settled before the synchronized request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
