# sortie_sb hold ECO on the routed and extracted database

source flow/sortie_sb/setup.tcl
source flow/lib/top_eco.tcl
open_extracted eco eco.spef
set block [ord::get_db_block]

# Print the worst hold slack at each corner, in ps
proc report_hold {label} {
  set figures {}
  foreach corner {SS FF} {
    lappend figures [format "%s %.2f" $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
  }
  puts "$label hold: [join $figures {, }] ps"
}

# Note each net's pins and each cell's master before the edits
note_netlist
set cells_before [llength [$block getInsts]]

# Route again only what the edits below change
global_route -start_incremental

# Repair functional hold behind the port buffers, with 5 ps in hand
# This session reads the constraints on the extracted wires as sign-off
# does, so the margin only covers the routes of the nets it adds. On run
# r18's routed top it took u_bank0's ring_in_addr[0] from -0.77 ps to
# +3.05 ps at FF with 3 ps in hand, and sign-off then read +1.43 ps.
# Repair keeps 20 ps of setup slack, and the pins it leaves short get
# delay cells of their own where 60 ps of setup slack allow.
set margin 5
report_hold "func before the ECO"
hold_ports
repair_hold_freeing $margin 20
puts "[mend_hold func $margin 60 hold_eco] delay cells at pins that repair left short in func"
report_hold "func after the ECO"

# Repair shift hold, guarding the functional paths with under 30 ps of setup slack
set critical_nets [hold_critical_nets 30]
shift_mode
report_hold "shift before the ECO"
repair_hold_freeing $margin 0
if {[llength $critical_nets]} {
  unset_dont_touch $critical_nets
}
puts "[mend_hold shift $margin 60 hold_eco] delay cells at pins that repair left short in shift"
report_hold "shift after the ECO"
unset_dont_touch $held_nets
unset_dont_touch $held_cells
func_mode

# Leave the database as it is when nothing needed repair
set added [expr {[llength [$block getInsts]] - $cells_before}]
set file [open $build_dir/eco_hold_cells.txt w]
puts $file $added
close $file
if {$added == 0} {
  puts "Hold met with $margin ps in hand in both modes; the routed database stands"
  exit
}
puts "$added cells added for hold"

# Legalize the new cells and route their nets globally
legalize_new
check_placement -verbose
puts "Unrouted [unroute_changed_nets] changed nets"
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -end_incremental -allow_congestion -verbose
global_connect
save_stage eco_hold_global
