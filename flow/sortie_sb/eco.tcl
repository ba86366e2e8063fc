# sortie_sb timing ECO

source flow/sortie_sb/setup.tcl
source flow/lib/top_clock.tcl
source flow/lib/top_budgets.tcl
source flow/lib/top_eco.tcl
open_extracted route route.spef
set block [ord::get_db_block]

# Read the banks' register latency behind each clock pin
set insertions [dict create]
foreach corner {SS FF} {
  dict set insertions core_clk $corner [bank_insertion $corner]
  dict set insertions ring_clk $corner [view_clock_tree_path ring_clk $corner]
}
report_clock_pins $build_dir/route_clock_pins.rpt $insertions

# Note each net's pins and each cell's master before the edits
note_netlist

# Route again only what the edits below change
# The incremental router takes only the nets changed after this point, so
# it starts before the first edit.
global_route -start_incremental

# Level the top's registers with the banks' on the routed clock wires
# The estimates of the clock stage left the top's register trees 40 ps late
# at SS against their routed wires.
foreach clock {core_clk ring_clk} prefix {core_clock ring_clock} {
  level_top_registers $clock $prefix [dict get $insertions $clock]
}

# Hold the port nets and port buffers as they are
hold_ports

# Repair slew and capacitance
# One net missed the slew limit at sign-off in run r11 (0.467 ns at SS), and
# the worst pin after an ECO on run r13's routes kept only 4 ps, so slew
# keeps 10% in hand.
legalize_new
set names_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set names_before_repair [$inst getName] 1
}
repair_design -slew_margin 10

# Give each buffer that repair_design added the drive of a wire buffer
# A new buffer's output net is timed on the placement's estimate, which
# falls short of a long net's routed length. When the ECO timed such nets
# with no wire at all, a BUFx2 that repair_design had picked drove 400 um
# of a scan input at 0.374 ns once routed.
foreach inst [$block getInsts] {
  if {![dict exists $names_before_repair [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    puts "[$inst getName]: [[$inst getMaster] getName] to BUFx12_ASAP7_75t_L"
    replace_cell [get_cells [$inst getName]] BUFx12_ASAP7_75t_L
  }
}

# Repair setup, then hold
# The lanes meet their setup budgets, and bank outputs and lane inputs
# hold against their budgets, here as at the clock and route stages.
puts "[assign_bank_lane_setups $insertions] bank lane inputs meet their setup budgets"
repair_timing -setup -repair_tns 100 -setup_margin 5
puts "[assign_bank_output_holds $insertions] bank outputs hold against their budgets"
puts "[assign_bank_lane_holds $insertions] bank lane inputs hold against their budgets"
repair_hold_freeing 5 30

# Mend the pins that repair leaves short of hold
# In run r18 a minimum delay of 20 ps stood in for the hold checks of the
# bank pins that port buffers drive, and ring_in_addr[0] of u_bank0 still
# came out 0.77 ps short at sign-off at FF. The ECO then read its
# constraints before the extracted wires, so that its ring clock reference
# was another register than sign-off's, and it timed the nets of new cells
# without wire. Pins are now held to their own checks, and any left short
# get delay cells of their own.
puts "[mend_hold func 5 100 hold_port] delay cells at pins that repair left short in func"

# Repair hold in shift mode, with 15 ps in hand
# The flow extracts with the platform's rules, which hold one corner, so
# at FF it reads the slow corner's wires and sees hold better than
# sign-off does: in run r14 the top's scan input to u_bank0's scan_in[3]
# kept +1.2 ps here and missed by 6.9 ps at sign-off. Shift setup has over
# 1.6 ns to give.
# Functional setup is guarded from both repairs. In run r17's first ECO a
# hold buffer went ahead of req1_valid's port buffer, which also feeds a
# clock gate's enable, and functional setup there fell to -27.5 ps at SS
# once routed. Functional hold repair keeps 30 ps of setup slack, and shift
# hold repair leaves alone the nets of functional paths with under 60 ps;
# what it cannot reach there is mended at the capture pins below, where
# functional setup allows.
set shift_hold_margin 15
set critical_nets [hold_critical_nets 60]
puts "[llength $critical_nets] nets on functional paths with under 60 ps of setup slack are held in shift repair"
shift_mode
repair_hold_freeing $shift_hold_margin 0
if {[llength $critical_nets]} {
  unset_dont_touch $critical_nets
}
set_dont_touch $held_nets

# Mend the hold misses that repair leaves
puts "hold mended with [mend_hold shift $shift_hold_margin 100 hold_mend] delay cells"
puts "[llength $freed_port_buffers] port buffers freed for hold repair: $freed_port_buffers"
unset_dont_touch $held_nets
unset_dont_touch $held_cells
func_mode
legalize_new
check_placement -verbose

# Unroute every net whose pins changed or moved, so that it gets new guides
puts "Unrouted [unroute_changed_nets] changed nets"
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -end_incremental -allow_congestion -verbose
global_connect

# Save the globally routed edits for the detailed route
save_stage eco_global
report_stage eco
