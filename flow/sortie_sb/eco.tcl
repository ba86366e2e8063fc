# sortie_sb timing ECO

source flow/sortie_sb/setup.tcl
source flow/lib/top_clock.tcl
open_stage route {SS FF}
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]

# Read the routed wires as extracted in a session of their own
# Extraction drops the router's patches from the database in memory, and
# this session writes it again.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}

# Switch between the modes
# read_sdc adds to the constraints already read, and shift mode has no
# exceptions, so the functional ones are taken out before it is read.
proc shift_mode {} {
  unset_path_exceptions -from [get_ports {core_rst_n ring_rst_n}]
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks core_clk]
  unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks ring_clk]
  read_sdc constraints/sortie_sb.shift.sdc
}
proc func_mode {} {
  global func_sdc
  read_sdc $func_sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Read the banks' register latency behind each clock pin
set insertions [dict create]
foreach corner {SS FF} {
  dict set insertions core_clk $corner [bank_insertion $corner]
  dict set insertions ring_clk $corner [view_clock_tree_path ring_clk $corner]
}
report_clock_pins $build_dir/route_clock_pins.rpt $insertions

# Note each net's pins, with their cells and places, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Legalize only new and resized cells
# Every other placed cell is locked while the placer runs, so that its
# global routes stand and fewer nets get new guides.
proc legalize_new {} {
  global block masters_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route again only what the edits below change
# The incremental router takes only the nets changed after this point, so
# it starts before the first edit.
global_route -start_incremental

# Level the top's registers with the banks' on the routed clock wires
# The estimates of the clock stage left the top's register trees 40 ps late
# at SS against their routed wires. A new buffer's nets carry no extracted
# wire, so the steps are counted once from the routed offsets: a BUFx4f
# step is about 16 ps at SS and 9 ps at FF. The register side of each root
# is every load of the root's net but the trunks and their delay buffers.
set step_ps 12.5
foreach clock {core_clk ring_clk} prefix {core_clock ring_clock} {
  set offsets {}
  foreach corner {SS FF} {
    set banks_at [expr {[bank_pin_mean $clock $corner] + [dict get $insertions $clock $corner]}]
    lappend offsets [expr {[mean_clock_arrival $clock $corner] - $banks_at}]
  }
  set offset [expr {[tcl::mathop::+ {*}$offsets] / 2.0}]
  set steps [expr {int(abs($offset) / $step_ps + 0.5)}]
  puts [format "%s: top registers %+.1f ps from the banks' on the mean of SS and FF, %d delay steps" $clock $offset $steps]
  set root_net [[[$block findInst ${prefix}_root] findITerm Y] getNet]
  set trunks [list [$block findInst ${prefix}_west_trunk] [$block findInst ${prefix}_east_trunk]]
  set roots {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {_trunk(_\d+)?$} [[$iterm getInst] getName]]} {
      lappend roots $iterm
    }
  }
  for {set step 0} {$step < $steps} {incr step} {
    if {$offset < 0} {
      set roots [list [delay_buffer $roots ${clock}_delay_top]]
    } else {
      foreach trunk $trunks {
        delay_buffer [list [$trunk findITerm A]] ${clock}_delay_[$trunk getName]
      }
    }
  }
}

# Repair slew and capacitance
# One net missed the slew limit at sign-off in run r11 (0.467 ns at SS), and
# the worst pin after an ECO on run r13's routes kept only 4 ps, so slew
# keeps 10% in hand.
# Hold the port nets and port buffers as they are
# The detailed router lost the connection to three off-track input pins
# (DRT-0206) when a repair had changed their nets and only the changed nets
# were routed again, so repair works behind the port buffers.
set port_nets {}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL"} {
    continue
  }
  lappend port_nets [$net getName]
  foreach iterm [$net getITerms] {
    lappend port_buffers [[$iterm getInst] getName]
  }
}
set held_nets [get_nets $port_nets]
set held_cells [get_cells [lsort -unique $port_buffers]]
set_dont_touch $held_nets
set_dont_touch $held_cells

# Repair hold, freeing a held port buffer where a hold buffer must go before it
# A bank output that drives an output port's buffer directly, as the drain
# outputs do, can only take its hold buffer between the bank pin and the
# port buffer, and with that buffer held repair_hold stops with RSZ-3009
# (run r17's first ECO, on u_bank1's drain_addr[2]). The port buffer of
# the driver pin that the error names is freed and repair runs again; the
# port net itself stays held. Every freed buffer is listed.
set freed_port_buffers {}
proc repair_hold_freeing {margin setup_margin} {
  global build_dir port_buffers freed_port_buffers
  for {set attempt 1} {1} {incr attempt} {
    set log_file $build_dir/eco_repair_hold_[pid]_$attempt.log
    if {![catch {tee -file $log_file [list repair_hold -hold_margin $margin -setup_margin $setup_margin]} message]} {
      return
    }
    set text [read [set handle [open $log_file]]][close $handle]
    if {$attempt > 40 || ![regexp {insert_buffer failed on drvr_pin '([^']+)'} $text -> driver]} {
      error "repair_hold stopped: $message"
    }
    set net [get_nets -of_objects [get_pins $driver]]
    set freed {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name [get_cells -of_objects $load]]
      if {$name in $port_buffers && $name ni $freed_port_buffers} {
        lappend freed $name
      }
    }
    if {[llength $freed] == 0} {
      error "repair_hold stopped on $driver, whose net has no held port buffer left"
    }
    puts "repair_hold stopped on $driver: freeing port buffers $freed"
    unset_dont_touch [get_cells $freed]
    lappend freed_port_buffers {*}$freed
  }
}

legalize_new
set names_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set names_before_repair [$inst getName] 1
}
repair_design -slew_margin 10

# Give each buffer that repair_design added the drive of a wire buffer
# A new buffer's output net carries no extracted wire, so repair_design
# picks the smallest buffer for it. Once routed, such a BUFx2 drove 400 um
# of a scan input at 0.374 ns.
foreach inst [$block getInsts] {
  if {![dict exists $names_before_repair [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    puts "[$inst getName]: [[$inst getMaster] getName] to BUFx12_ASAP7_75t_L"
    replace_cell [get_cells [$inst getName]] BUFx12_ASAP7_75t_L
  }
}

# Repair setup, then hold
# The bank pins that a port buffer drives get 20 ps more, in a minimum
# delay that stands in for their hold check while repair runs. Such a path
# is the port buffer and its wire alone: in run r16 the route of one to
# u_bank0's ring_in_addr[6] took it from +5.1 ps here to -0.8 ps at FF, and
# a trial with 10 ps more read -0.8 ps there again. Only pins with a clocked
# hold check take it, since on a port without a clock, as the scan inputs
# are in the functional mode, the minimum delay counts the bank's whole
# clock latency and took about 1 ns of delay cells in run r16.
# Bank outputs and lane inputs hold against their budgets here as at the
# clock stage.
repair_timing -setup -repair_tns 100 -setup_margin 5
puts "[assign_bank_output_holds $insertions] bank outputs hold against their budgets"
puts "[assign_bank_lane_holds $insertions] bank lane inputs hold against their budgets"
set port_fed_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getName] in $port_buffers} {
        lappend port_fed_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
set clocked_pins {}
foreach pin [get_pins $port_fed_pins] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    lappend clocked_pins $pin
  }
}
set port_fed_pins $clocked_pins
if {[llength $port_fed_pins] == 0} {
  error "no bank pin fed by a port buffer has a clocked hold check"
}
puts "[llength $port_fed_pins] bank pins fed by port buffers hold 20 ps longer"
set_min_delay 20 -to $port_fed_pins
repair_hold_freeing 5 30
unset_path_exceptions -hold -to $port_fed_pins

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
set critical_nets {}
foreach path_end [find_timing_paths -path_delay max -slack_max 60 -group_path_count 20000 -endpoint_path_count 1] {
  foreach point [lrange [get_property $path_end points] 1 end] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {[llength $net]} {
      lappend critical_nets [get_full_name $net]
    }
  }
}
set critical_nets [get_nets [lsort -unique $critical_nets]]
puts "[llength $critical_nets] nets on functional paths with under 60 ps of setup slack are held in shift repair"
set_dont_touch $critical_nets
shift_mode
repair_hold_freeing $shift_hold_margin 0
unset_dont_touch $critical_nets
set_dont_touch $held_nets

# Mend by hand the hold misses that repair leaves
# Repair inserts nothing ahead of some bank pins and does not take removal
# checks, so each such pin gets delay cells of its own until it meets hold
# with the shift margin, unless the pin has under 100 ps of functional setup
# slack to give. Pins are named first, since an edit ends the paths that
# the search returned. The SDC's times are in ps.
set short_pins [lmap path_end [find_timing_paths -path_delay min -slack_max $shift_hold_margin -group_path_count 200 -endpoint_path_count 1] {
  get_full_name [$path_end pin]
}]
func_mode
set setup_slack [dict create]
foreach name $short_pins {
  dict set setup_slack $name [get_property [get_pins $name] slack_max]
}
shift_mode
set mended 0
foreach name $short_pins {
  set pin [get_pins $name]
  if {[dict get $setup_slack $name] < 100} {
    puts [format "%s: hold slack %s ps left, functional setup slack %s ps" $name [get_property $pin slack_min] [dict get $setup_slack $name]]
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  for {set count 0} {$count < 4 && [get_property $pin slack_min] < $shift_hold_margin} {incr count} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
      -location $location -buffer_name hold_mend_$mended -net_name hold_mend_${mended}_out
    incr mended
  }
  puts [format "%s: hold slack %s ps after %d delay cells" $name [get_property $pin slack_min] $count]
}
puts "hold mended with $mended delay cells"
puts "[llength $freed_port_buffers] port buffers freed for hold repair: $freed_port_buffers"
unset_dont_touch $held_nets
unset_dont_touch $held_cells
func_mode
legalize_new
check_placement -verbose

# Unroute every net whose pins changed or moved, so that it gets new guides
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  incr unrouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Unrouted $unrouted changed nets"
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -end_incremental -allow_congestion -verbose
global_connect

# Save the globally routed edits for the detailed route
save_stage eco_global
report_stage eco
