# sortie_sb routing

source flow/sortie_sb/setup.tcl
source flow/lib/top_clock.tcl
source flow/lib/top_budgets.tcl
open_stage clock {SS FF}

# Time the budgets against the built tree, with the scan controls free
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Route signals on M2 to M7 and keep M8 and M9 for power
# Pins on M1 are reached from M2 by the detailed router. M6 and M7 keep
# all their tracks, since over the banks they carry the lanes alone. The
# clock range binds only clock nets that reach no register clock pin: the
# H-trees and the upper levels of the register trees. On M4 an H-tree leaf
# ran 25 ps later than its twin on M6.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Route globally
# FastRoute left the lanes over the banks overflowing M6 and sent them on
# detours of up to 290 um a hop, 200 ps too slow to bank 0. CUGR routes
# them with little overflow and the same wire as placement assumed.
global_route -use_cugr -allow_congestion -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_global

# Repair timing on the global routes
# The lanes and chains cross three banks, so their wire load is only known
# now, and only the nets that repair touches are routed again. Repair keeps
# every buffer: after it had removed six, the incremental router stopped
# with GRT-0703 (no route segment at a pin). Without removal, setup slack
# in the trial went from -106 ps on a lane to -5.1 ps.
# The lanes meet their budgets rather than the views' setup checks.
set insertions [dict create]
foreach corner {SS FF} {
  dict set insertions core_clk $corner [bank_insertion $corner]
}
puts "[assign_bank_lane_setups $insertions] bank lane inputs meet their setup budgets"
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage route_repaired
save_stage route_global

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -save_guide_updates -verbose 1

# Fail on any marker left
set markers 0
if {[file exists $build_dir/route_drc.rpt]} {
  set file [open $build_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "detailed route: $markers violations"

save_stage route
report_stage route
set file [open $build_dir/route.rpt a]
puts $file "route_violations $markers"
close $file
if {$markers > 0} {
  error "$markers routing violations are left, see $build_dir/route_drc.rpt"
}
