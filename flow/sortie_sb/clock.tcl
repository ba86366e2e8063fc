# sortie_sb clock trees

source flow/sortie_sb/setup.tcl
source flow/lib/top_clock.tcl
source flow/lib/top_budgets.tcl
open_stage place {SS FF}

# Leave scan_en and test_mode free, as in placement
unset_case_analysis [get_ports {scan_en test_mode}]

# Estimate clock wires on M5, which has under half the platform's clock resistance
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_area [$block getCoreArea]
set centre_x [expr {[$die xMax] / 2}]

# Read the bank's register latency behind each clock pin
# The core figure is the mean that the bank flow writes beside its views.
# The ring has no such figure, so the midpoint of the view's shortest and
# longest ring clock path stands in for it.
foreach corner {SS FF} {
  set insertion(core_clk,$corner) [bank_insertion $corner]
  set insertion(ring_clk,$corner) [view_clock_tree_path ring_clk $corner]
}
if {$insertion(core_clk,SS) <= 0} {
  error "the bank views carry no clock latency ($insertion(core_clk,SS) ps at SS)"
}

# Find the band rows above and below the bank row
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sb_bank" ? $inst : [continue]}}]
set bank_box [[lindex $banks 0] getBBox]
set north_band_y [expr {([$bank_box yMax] + [$core_area yMax]) / 2}]
set south_band_y [expr {([$core_area yMin] + [$bank_box yMin]) / 2}]

# Take the bank clock pins off both clocks
# The tree builder then balances the top's own registers, gated and free,
# and the banks get the H-trees below.
foreach bank $banks {
  foreach pin {core_clk ring_clk} {
    [$bank findITerm $pin] disconnect
  }
}

# Build the top's register trees
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Put the core H-tree's root beside the clock pin
# The top's register tree moves below the root, and later behind a copy of
# a bank pin's branch.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
lassign [root_buffer core_clock_root core_clk [$pin_box xCenter] $north_band_y] core_root core_registers
lassign [draw_htree core_clock core_clk [[$core_root findITerm Y] getNet] \
  [expr {[$bank_box yMax] - 2 * $dbu}] $north_band_y] core_tree core_trunks

# Bring the ring clock from the west edge to the centre of the south band
# Repeaters stand about every 90 um along the band, and the ring H-tree's
# root at the centre line feeds the top's ring registers and the trunks.
set pin_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_steps [expr {int(ceil(double($centre_x) / (90 * $dbu)))}]
set ring_feed {}
lassign [root_buffer ring_clock_feed_0 ring_clk [expr {[$pin_box xMax] + 2 * $dbu}] $south_band_y] feed ring_registers
lappend ring_feed $feed
for {set step 1} {$step < $ring_steps} {incr step} {
  set next [tree_buffer ring_clock_feed_$step [expr {$centre_x * $step / $ring_steps}] $south_band_y]
  [$next findITerm A] connect [[$feed findITerm Y] getNet]
  lappend ring_feed $next
  set feed $next
}
set ring_root [tree_buffer ring_clock_root $centre_x $south_band_y]
[$ring_root findITerm A] connect [[$feed findITerm Y] getNet]
foreach iterm $ring_registers {
  $iterm disconnect
  $iterm connect [[$ring_root findITerm Y] getNet]
}
lassign [draw_htree ring_clock ring_clk [[$ring_root findITerm Y] getNet] \
  [expr {[$bank_box yMin] + 2 * $dbu}] $south_band_y] ring_tree ring_trunks

# Legalize the H-trees and hold them in place
set htrees [concat $core_root $core_tree $ring_feed $ring_root $ring_tree]
detailed_placement
foreach buffer $htrees {
  $buffer setPlacementStatus FIRM
}

# Feed the top's registers through a copy of a bank pin's branch
# A bank pin's path is mostly long wire and the top's own tree mostly
# cells, so in run r18 the top's registers were clocked 28.6 ps after the
# banks' at SS and 16.0 ps before them at FF. The copy gives the top's tree
# the same buffers and wire ahead of it. It is drawn once the H-trees are
# held, off the band's centre line, so that the legalizer moves no trunk
# and leaves room by the trunks for their delay buffers.
set copy_y(core_clk) [expr {($north_band_y + [$bank_box yMax]) / 2}]
set copy_y(ring_clk) [expr {($south_band_y + [$bank_box yMin]) / 2}]
foreach clock {core_clk ring_clk} name {core_clock ring_clock} root [list $core_root $ring_root] \
  registers [list $core_registers $ring_registers] {
  set hops($clock) [branch_hops $root $clock]
  set copy($clock) [draw_branch_copy $name [[$root findITerm Y] getNet] $hops($clock) $copy_y($clock)]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect [[[lindex $copy($clock) end] findITerm Y] getNet]
  }
}
set copies [concat $copy(core_clk) $copy(ring_clk)]
detailed_placement
foreach buffer $copies {
  $buffer setPlacementStatus FIRM
}
set tree [concat $htrees $copies]

# Mark the trees' nets as clock nets
# They keep the default width and spacing, since under congestion over the
# banks the global router drops a wide rule one net at a time and restarts.
foreach buffer $tree {
  [[$buffer findITerm Y] getNet] setSigType CLOCK
}
estimate_parasitics -placement
report_register_spread core_clk SS

# Bring the gated branches and the free ones to one latency
# The tree builder left up to 130 ps between its earliest and latest leaves
# at SS, which cost several hold buffers on every input port.
# Legalizing moves the new buffers, so the leaves are measured again after.
puts "core_clk: [level_leaves core_clk SS 3] leveling buffers"
detailed_placement
puts "core_clk: [level_leaves core_clk SS 1] more leveling buffers"
detailed_placement
estimate_parasitics -placement
report_register_spread core_clk SS

# Clock the top's registers at the mean arrival of the banks' registers
# Behind its port buffer the top's tree has more cells than the bank's
# (clock gates ahead of most of its registers, and the leveling buffers),
# so buffer steps first set the difference between the corners' offsets,
# and the copy's wire then brings their mean to zero.
foreach clock {core_clk ring_clk} {
  set balance($clock) [dict create SS $insertion($clock,SS) FF $insertion($clock,FF)]
}
foreach clock {core_clk ring_clk} trunks [list $core_trunks $ring_trunks] {
  puts "$clock: [balance_tree $clock $balance($clock) [[lindex $copy($clock) 0] findITerm A] $trunks] delay steps"
  puts [format "%s: copy wire scaled by %.3f" $clock [stretch_copy $clock $balance($clock) $copy($clock) $hops($clock) \
    $copy_y($clock)]]
}
detailed_placement
estimate_parasitics -placement
report_register_spread core_clk SS
report_register_spread core_clk FF

# Time the port budgets and the banks' pins against the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set insertions [dict create]
foreach clock {core_clk ring_clk} {
  foreach corner {SS FF} {
    dict set insertions $clock $corner $insertion($clock,$corner)
  }
}
report_clock_pins $build_dir/clock_pins.rpt $insertions

# Hold every bank output against its budget rather than its view
# In run r16 the chain outputs of u_bank3 and u_bank4 met hold at the top
# against the views' clock-to-output arcs, but missed their budgets by up
# to 94.6 ps at SS and 24.8 ps at FF, since the top's capture registers are
# clocked at the banks' late mean, up to 70 ps after the early one at SS.
# The chains keep over 450 ps of setup slack at SS, so the delay goes on
# them here.
puts "[assign_bank_output_holds $insertions] bank outputs hold against their budgets"
puts "[assign_bank_lane_holds $insertions] bank lane inputs hold against their budgets"

# Repair setup, then hold at both corners
# The lanes meet their setup budgets rather than the views' checks. The
# bank pins' own hold needs come from their Liberty views, so the margin
# stays small.
puts "[assign_bank_lane_setups $insertions] bank lane inputs meet their setup budgets"
repair_timing -setup -repair_tns 100
repair_hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_register_spread core_clk SS
report_register_spread core_clk FF
save_stage clock
report_stage clock
report_clock_pins $build_dir/clock_pins.rpt $insertions
