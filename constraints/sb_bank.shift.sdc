# sb_bank scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Hold the scan controls on
# Shift mode times the chains with every scan flop on its scan input, the
# clock gates open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Chains and core ports at the 100 MHz tester budget
set chain_inputs [get_ports {rsp_in* zero_in* hold_in*}]
set chain_outputs [get_ports {rsp_out* zero_out* hold_out*}]
set_input_delay {*}$core -max 4000 $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max 4000 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs
set_input_delay {*}$core -max 4000 [get_ports lane*]
# Expect no lane to change sooner than 25 ps after the clock, as in the
# functional mode, since the top's lane registers shift on the same tree.
set_input_delay {*}$core -min 25 [get_ports lane*]

# Drain port, with 150 ps for the top's port buffer and wire
set_input_delay {*}$core -max 4150 [get_ports drain_ready]
set_input_delay {*}$core -min -20 [get_ports drain_ready]
set_output_delay {*}$core -max 4150 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# Scan ports, with 500 ps for the top's port buffers and its wires along the
# strip, which reach from the west edge to the inner banks
# Chain 3 holds the ring domain's flops, so its ports count from the ring
# clock. Each output holds 60 ps, as in the functional mode.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max 4500 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max 4500 $core_scan_out
set_output_delay {*}$core -min -60 $core_scan_out
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min -60 [get_ports {scan_out[3]}]

# Register ring, as in the functional mode
set_input_delay {*}$ring -max 4250 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4250 [get_ports ring_out_*]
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
# In test mode each reset also bypasses its synchronizer to the registers'
# reset logic, but the tester holds both resets steady while it shifts, so
# only the synchronizer stages' RESETN pins keep the functional bound.
set reset_pins [get_pins {u_core_reset_sync.u_*/RESETN u_ring_node.u_ring_reset.u_*/RESETN}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to $reset_pins
# Removal at the synchronizers is their own release, one clock later.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to $reset_pins

# Bound the crossings between the core and the ring
# Both domains shift from one tester clock, but they have separate clock
# ports, so the crossings keep the functional mode's bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
