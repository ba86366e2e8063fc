# sortie_sb hold ECO on the routed and extracted database

source flow/sortie_sb/setup.tcl
source flow/lib/top_eco.tcl
source flow/lib/top_clock.tcl
source flow/lib/top_budgets.tcl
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

# Put a buffer after each delay cell whose output nears the slew limit
# The ECO's hold repair put delay cells for the lanes into banks 3 and 4
# beside the lanes' repeaters in the centre, each then driving up to 76 um
# of wire to its bank pin, and run r24 read 11 of them over the 320 ps limit
# at SS (0.377 ns worst). Run r25 moved such cells next to their loads, but
# the repeater's net then reached the bank pin too, and 3 repeater inputs
# missed the limit (0.349 ns worst), which the timer could not see, since it
# keeps a moved cell's extracted wires. A new buffer beside the delay cell
# drives the wire instead, and the timer estimates the nets it makes.
proc buffer_slow_delay_cells {limit prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    if {[get_property $output slew_max] <= $limit} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_out
    incr count
  }
  return $count
}

# Note each net's pins and each cell's master before the edits
note_netlist
set cells_before [llength [$block getInsts]]

# Route again only what the edits below change
global_route -start_incremental

# Level the top's registers with the banks' again on the ECO's routed wires
# The ECO's detailed route can take the wires of the top's register clock
# on another way than the one the ECO timed: in run r26 the ECO left the
# top's core clock registers +1.9 ps from the banks' at SS and -3.4 ps at
# FF, and its route of the branch copy's nets core_clock_top_1 to _3 added
# 12 fF (a third), so that the final timing read +18.2 ps and +9.4 ps. The
# steps are counted here from the extracted wires that sign-off reads.
set insertions [dict create]
foreach corner {SS FF} {
  dict set insertions core_clk $corner [bank_insertion $corner]
  dict set insertions ring_clk $corner [view_clock_tree_path ring_clk $corner]
}
foreach clock {core_clk ring_clk} prefix {core_clock ring_clock} {
  level_top_registers $clock $prefix [dict get $insertions $clock]
}

# Buffer the delay cells that drive long wires, with 10% of the limit in hand
set slew_limit 288.0
puts "[buffer_slow_delay_cells $slew_limit slew_eco] delay cells buffered"

# Hold the lanes to their setup budgets on the routed clock
# In run r24 the top's registers came out 18 ps later at SS than at the
# ECO, and one lane into u_bank7 missed its budget by 0.5 ps in flat
# timing. This session reads the clock as routed.
puts "[assign_bank_lane_setups $insertions] bank lane inputs meet their setup budgets"
repair_timing -setup -repair_tns 100 -setup_margin 5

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

# Buffer the delay cells that hold repair put before long wires
puts "[buffer_slow_delay_cells $slew_limit slew_hold_eco] delay cells of hold repair buffered"

# Leave the database as it is when nothing needed an edit
set added [expr {[llength [$block getInsts]] - $cells_before}]
set changed [llength [changed_nets]]
set file [open $build_dir/eco_hold_edits.txt w]
puts $file $changed
close $file
if {$changed == 0} {
  puts "Slew, lane budgets and hold met in both modes; the routed database stands"
  exit
}
puts "$added cells added, $changed nets changed"

# Legalize the new cells and route their nets globally
legalize_new
check_placement -verbose
puts "Unrouted [unroute_changed_nets] changed nets"
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -end_incremental -allow_congestion -verbose
global_connect
save_stage eco_hold_global
