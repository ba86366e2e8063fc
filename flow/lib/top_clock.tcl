# Top clock tree procedures

# Read the bank's mean register latency behind its clock pin, in ps
# The bank flow writes one figure a corner beside its views.
proc bank_insertion {corner} {
  global bank_views
  set name $bank_views/sb_bank_insertion_${corner}_ps.txt
  if {![file exists $name]} {
    error "no $name: the bank's tree must be built before the top's"
  }
  set file [open $name]
  set insertion [string trim [read $file]]
  close $file
  return $insertion
}

# Place a tree buffer at x and y in dbu, driving a new net named after it
proc tree_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_out]
  global_connect
  return $buffer
}

# Put a delay buffer in front of input pins of one net, beside the first
# pin's instance, and return the buffer's own input
proc delay_buffer {iterms name} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master ${name}_$index]
  set net [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_${index}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  global_connect
  return [$buffer findITerm A]
}

# Arrival of a clock's rising edge at a pin, in ps, midway between early and late
# The search is brought up to date first, since a pin's paths are read as they stand.
proc pin_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "$clock does not reach $pin at $corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc bank_pins {clock} {
  return [lsort -dictionary [lmap pin [get_pins u_bank*/$clock] {get_full_name $pin}]]
}

proc bank_pin_mean {clock corner} {
  set pins [bank_pins $clock]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $clock $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Write the arrival at every bank clock pin, and the skew and mean insertion
# of each clock and corner, with the bank and top register means and the
# skew between the top's registers
# The insertion dict gives each clock's bank latency behind its pin.
proc report_clock_pins {report insertion} {
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set file [open $report w]
  set corners [dict keys [dict get $insertion core_clk]]
  puts $file [format "%-18s %s" pin [join [lmap corner $corners {format "%10s" $corner}] " "]]
  foreach clock {core_clk ring_clk} {
    foreach pin [bank_pins $clock] {
      set times [lmap corner $corners {format "%10.1f" [pin_arrival $pin $clock $corner]}]
      puts $file [format "%-18s %s" $pin [join $times " "]]
    }
  }
  puts $file ""
  foreach clock {core_clk ring_clk} {
    foreach corner $corners {
      set times [lmap pin [bank_pins $clock] {pin_arrival $pin $clock $corner}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set banks_at [expr {[bank_pin_mean $clock $corner] + [dict get $insertion $clock $corner]}]
      set top_at [mean_clock_arrival $clock $corner]
      puts $file [format "%s_%s_pin_skew_ps %.1f" $clock $corner [expr {$high - $low}]]
      puts $file [format "%s_%s_pin_insertion_ps %.1f" $clock $corner [bank_pin_mean $clock $corner]]
      puts $file [format "%s_%s_bank_registers_ps %.1f" $clock $corner $banks_at]
      set latencies [lmap times [dict values [dict get $registers $clock]] {sta::time_sta_ui [dict get $times $corner]}]
      puts $file [format "%s_%s_top_registers_ps %.1f" $clock $corner $top_at]
      puts $file [format "%s_%s_top_register_skew_ps %.1f" $clock $corner \
        [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
      puts $file [format "%s_%s_top_minus_bank_ps %.1f" $clock $corner [expr {$top_at - $banks_at}]]
    }
  }
  close $file
  set file [open $report]
  puts [read $file]
  close $file
}

# Draw an H-tree from a root net to one clock pin of every bank
# On each side the first branch point is in the channel between banks 1
# and 2 (6 and 5), with a repeater in the band halfway along the trunk
# from the centre line, and the second branch points are in the channels
# between banks 0 and 1 and between banks 2 and 3 (7 and 6, 5 and 4), each
# halfway between the two pins that it feeds. Each pin has a buffer of its
# own in the band beside it, so that the long wires of the tree reach no
# register clock pin and the global router keeps them on the clock layers.
# The east side mirrors the west, so all eight pins see the same wires and
# buffers. Returns the tree's buffers and the two trunk buffers.
proc draw_htree {name pin root_net channel_y band_y} {
  set block [ord::get_db_block]
  set centre_x [expr {[[$block getDieArea] xMax] / 2}]
  set buffers {}
  set trunks {}
  foreach side {west east} group {{0 1 2 3} {7 6 5 4}} {
    set side_banks [lmap position $group {$block findInst u_bank$position}]
    set channels {}
    foreach outer [lrange $side_banks 0 2] inner [lrange $side_banks 1 3] {
      set outer_box [$outer getBBox]
      set inner_box [$inner getBBox]
      set gap_start [expr {min([$outer_box xMax], [$inner_box xMax])}]
      set gap_end [expr {max([$outer_box xMin], [$inner_box xMin])}]
      lappend channels [expr {($gap_start + $gap_end) / 2}]
    }
    lassign $channels outer_channel branch_channel inner_channel

    set trunk [tree_buffer ${name}_${side}_trunk [expr {($branch_channel + $centre_x) / 2}] $band_y]
    [$trunk findITerm A] connect $root_net
    set branch [tree_buffer ${name}_${side}_branch $branch_channel $channel_y]
    [$branch findITerm A] connect [[$trunk findITerm Y] getNet]
    foreach leaf_name {outer inner} x [list $outer_channel $inner_channel] \
      pair [list [lrange $side_banks 0 1] [lrange $side_banks 2 3]] {
      set leaf [tree_buffer ${name}_${side}_$leaf_name $x $channel_y]
      [$leaf findITerm A] connect [[$branch findITerm Y] getNet]
      foreach bank $pair {
        set driver [tree_buffer ${name}_[$bank getName] [[[$bank findITerm $pin] getBBox] xCenter] $band_y]
        [$driver findITerm A] connect [[$leaf findITerm Y] getNet]
        [$bank findITerm $pin] connect [[$driver findITerm Y] getNet]
        lappend buffers $driver
      }
      lappend buffers $leaf
    }
    lappend buffers $trunk $branch
    lappend trunks $trunk
  }
  return [list $buffers $trunks]
}

# Measure the wire of each hop from a tree's root to the bank clock pins, in dbu
# Each hop runs from a buffer's output pin to the next buffer's input pin,
# and the last from the bank's own driver to the bank pin. The hops are
# averaged over the eight banks, root first.
proc branch_hops {root pin} {
  set block [ord::get_db_block]
  set totals {}
  set banks 0
  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "sb_bank"} {
      continue
    }
    set hops {}
    set iterm [$bank findITerm $pin]
    while {[$iterm getInst] ne $root} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "[$bank getName]/$pin is not driven from [$root getName]"
      }
      set from [$driver getBBox]
      set to [$iterm getBBox]
      set hops [linsert $hops 0 [expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}]]
      set iterm [[$driver getInst] findITerm A]
    }
    if {$banks == 0} {
      set totals $hops
    } elseif {[llength $hops] != [llength $totals]} {
      error "[$bank getName]/$pin is [llength $hops] hops from the root, not [llength $totals]"
    } else {
      set totals [lmap total $totals hop $hops {expr {$total + $hop}}]
    }
    incr banks
  }
  return [lmap total $totals {expr {$total / $banks}}]
}

# Places of a branch copy's buffers along a band, from the root's x, in dbu
# The hops run west and east in turn, each scaled, and the first buffer
# stands beside the root.
proc copy_places {root_x hops scale} {
  set places [list $root_x]
  set x $root_x
  set direction -1
  foreach hop [lrange $hops 0 end-1] {
    set x [expr {$x + $direction * $scale * $hop}]
    set direction [expr {-$direction}]
    lappend places $x
  }
  return $places
}

# Draw a copy of a bank pin's branch along a band, for the top's own registers
# The copy starts with a buffer beside the root and ends on a port buffer
# like the bank's own, with a buffer between each two of the branch's
# hops, so that the top's registers see the cells and the wire of a bank
# pin's path at every corner. Each wire is driven by the buffer ahead of
# the one that drives it in the branch, so that the root's two arms keep
# equal loads, and the short last hop from a bank's driver to its pin is
# left out. Returns the copy's buffers, root side first; none is named
# trunk, since the ECO finds the banks' trunks by that name.
proc draw_branch_copy {name root_net hops band_y} {
  set places [copy_places [[[$root_net getFirstOutput] getBBox] xCenter] $hops 1.0]
  set net $root_net
  set buffers {}
  foreach x $places {
    set level [expr {[llength $buffers] == [llength $places] - 1 ? "port" : [llength $buffers]}]
    set buffer [tree_buffer ${name}_top_$level $x $band_y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  return $buffers
}

# Stretch or shrink a branch copy's wire until the top's registers are level
# with the banks' on the mean of the corners
# Wire delay changes little between corners, so this moves both corners
# alike once the buffer steps have set the difference between them. The
# hops are scaled together, by the secant method on the mean offset.
# Returns the scale.
proc stretch_copy {clock insertions copy hops band_y} {
  set root_x [[[[[[lindex $copy 0] findITerm A] getNet] getFirstOutput] getBBox] xCenter]
  set scales [list 1.0]
  set means [list [mean_offset [tree_offsets $clock $insertions]]]
  set scale [expr {1.0 - [lindex $means 0] / 100.0}]
  for {set round 0} {$round < 5 && abs([lindex $means end]) > 1.0} {incr round} {
    set scale [expr {min(1.5, max(0.5, $scale))}]
    foreach buffer $copy x [copy_places $root_x $hops $scale] {
      $buffer setPlacementStatus PLACED
      $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2)}] [expr {round($band_y)}]
    }
    detailed_placement
    foreach buffer $copy {
      $buffer setPlacementStatus FIRM
    }
    estimate_parasitics -placement
    lappend scales $scale
    lappend means [mean_offset [tree_offsets $clock $insertions]]
    puts [format "%s: copy wire scaled by %.3f, top registers %+.1f ps from the banks' on the mean" $clock $scale \
      [lindex $means end]]
    lassign [lrange $scales end-1 end] previous_scale last_scale
    lassign [lrange $means end-1 end] previous_mean last_mean
    if {$last_mean == $previous_mean} {
      break
    }
    set scale [expr {$last_scale - $last_mean * ($last_scale - $previous_scale) / ($last_mean - $previous_mean)}]
  }
  return [lindex $scales end]
}

# Move the loads of a port's net behind a new root buffer at x and y
# Returns the root buffer and the loads that were moved.
proc root_buffer {name port x y} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set root [tree_buffer $name $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$root findITerm Y] getNet]
  }
  [$root findITerm A] connect $net
  return [list $root $loads]
}

# Take out a buffer that delay_buffer put in, joining its loads to its input net
proc remove_buffer {input} {
  set buffer [$input getInst]
  set output [[$buffer findITerm Y] getNet]
  set net [$input getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Offsets of the top's register mean from the banks' at each corner, in ps
# Insertions map each corner to the banks' register latency behind the pin.
proc tree_offsets {clock insertions} {
  set offsets [dict create]
  foreach corner [dict keys $insertions] {
    set banks_at [expr {[bank_pin_mean $clock $corner] + [dict get $insertions $corner]}]
    set top_at [mean_clock_arrival $clock $corner]
    puts [format "%s: bank registers %.1f ps, top registers %.1f ps at %s" $clock $banks_at $top_at $corner]
    dict set offsets $corner [expr {$top_at - $banks_at}]
  }
  return $offsets
}

proc mean_offset {offsets} {
  return [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
}

proc offset_spread {offsets} {
  return [expr {[tcl::mathfunc::max {*}[dict values $offsets]] - [tcl::mathfunc::min {*}[dict values $offsets]]}]
}

# Bring the top's registers and the banks' registers to the same offset at
# every corner, one buffer a step, ahead of the banks' trunks or ahead of
# the top's branch copy
# A buffer moves its side by about 16 ps at SS and 9 ps at FF, so a step
# on either side narrows or widens the spread of the offsets between the
# corners. Banks' steps are tried first, then the top's, each kept while
# the spread narrows by half a picosecond or more; their mean is left to
# the copy's wire. Returns the number of steps kept.
proc balance_tree {clock insertions register_roots trunks} {
  set offsets [tree_offsets $clock $insertions]
  set steps 0
  foreach side {banks top} {
    while {$steps < 20} {
      if {$side eq "top"} {
        set register_roots [list [delay_buffer $register_roots ${clock}_delay_top]]
        set added $register_roots
      } else {
        set added [lmap trunk $trunks {delay_buffer [list [$trunk findITerm A]] ${clock}_delay_[$trunk getName]}]
      }
      estimate_parasitics -placement
      set next [tree_offsets $clock $insertions]
      if {[offset_spread $next] > [offset_spread $offsets] - 0.5} {
        foreach input $added {
          remove_buffer $input
        }
        estimate_parasitics -placement
        puts [format "%s: a step ahead of the %s left the spread at %.1f ps and was taken out" $clock \
          [expr {$side eq "top" ? "top's registers" : "banks"}] [offset_spread $next]]
        break
      }
      set offsets $next
      incr steps
    }
    if {$steps > 0} {
      break
    }
  }
  return $steps
}

# Level the top's registers with the banks' on the routed clock wires, one
# buffer a step ahead of the banks' trunks or ahead of the top's registers,
# and return the number of steps
# Insertions map each corner to the banks' register latency behind the pin.
# A new buffer's nets carry no extracted wire, so the steps are counted once
# from the routed offsets: a BUFx4f step is about 16 ps at SS and 9 ps at
# FF. The register side of each root is every load of the root's net but
# the trunks and their delay buffers.
proc level_top_registers {clock prefix insertions} {
  set block [ord::get_db_block]
  set step_ps 12.5
  set offset [mean_offset [tree_offsets $clock $insertions]]
  set steps [expr {int(abs($offset) / $step_ps + 0.5)}]
  puts [format "%s: top registers %+.1f ps from the banks' on the mean of the corners, %d delay steps" \
    $clock $offset $steps]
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
  return $steps
}

# Read the midpoint of a bank clock pin's clock tree paths at a corner, in
# ps, from the bank's Liberty view
proc view_clock_tree_path {pin corner} {
  global bank_views
  set file [open $bank_views/sb_bank_${corner}.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "no pin $pin in the bank's $corner view"
  }
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.eE+-]+)"\)} $text -> value]} {
      error "no $kind for $pin in the bank's $corner view"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# Delay the early leaves of a clock's register tree towards its late ones
# Each leaf net's registers are averaged at the slow corner, and a leaf
# that is early by more than half a buffer gets buffers ahead of its
# driver, so that the gated and free branches end alike. The target is
# the latest leaf but a tenth of the registers, which keeps a few long
# branches from setting it. Returns the buffers added.
proc level_leaves {clock corner rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaves [$net getName] [sta::time_sta_ui [dict get $corners $corner]]
    }
    set means {}
    dict for {name times} $leaves {
      lappend means [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $name [llength $times]]
    }
    set means [lsort -real -index 0 $means]
    set total [tcl::mathop::+ {*}[lmap item $means {lindex $item 2}]]
    set counted 0
    set target [lindex $means end 0]
    foreach item [lreverse $means] {
      incr counted [lindex $item 2]
      if {$counted > $total / 10} {
        set target [lindex $item 0]
        break
      }
    }
    set step 16.0
    set delayed 0
    foreach item $means {
      lassign $item mean name
      set count [expr {int(($target - $mean) / $step + 0.5)}]
      if {$count < 1} {
        continue
      }
      set driver [[$block findNet $name] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set input [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]
      set iterm [[$driver getInst] findITerm $input]
      for {set i 0} {$i < $count} {incr i} {
        set iterm [delay_buffer [list $iterm] ${clock}_level]
        incr added
      }
      incr delayed
    }
    puts [format "%s leaves: %d from %.1f to %.1f ps at %s, target %.1f, %d delayed" $clock [llength $means] \
      [lindex $means 0 0] [lindex $means end 0] $corner $target $delayed]
    if {$delayed == 0} {
      break
    }
  }
  return $added
}

# Print the spread of a clock's register latencies at a corner, in 10 ps bins
proc report_register_spread {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set bins [dict create]
  foreach time $times {
    dict incr bins [expr {int($time / 10) * 10}]
  }
  puts [format "%s registers at %s: %d from %.1f to %.1f ps, by 10 ps: %s" $clock $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [lsort -integer -stride 2 -index 0 $bins]]
}

# Give each bank output's clock arc the shortest delay that its budget allows
# A bank's timing view carries one clock-to-output arc, its longest, which
# hold repair at the top would take for the earliest change too. The
# partition budgets promise only that an output holds until the bank's mean
# register arrival, plus the 8 ps hold uncertainty and the output's stated
# hold time: nothing more for the chain outputs, 30 ps for ring_out and
# 60 ps for scan_out. Each arc's minimum is set to that
# promise at each corner, so that hold repair meets the budgets and not the
# view. The promise counts from the view's mean register latency, which the
# 5% early derate still scales. In run r16's flat timing the banks' early
# register mean came up to 10 ps sooner than that at SS and 7 ps at FF, so
# each promise is taken 15 ps sooner still.
# The drain outputs keep their views' arcs. Held to the promise in run
# r17, the L2 slice's hold at the drain ports took delay cells between the
# bank pins and the port buffers: at SS such a cell took more than the
# 60 ps that the bank's 410 ps drain budget leaves the top, and the drain
# outputs of all eight banks missed their late budget by up to 64.0 ps. On
# the views' arcs, in run r16, they met their early budget by 19.6 ps or
# more without them.
# insertions: dict of clock, corner and the bank's mean register latency (ps)
proc assign_bank_output_holds {insertions} {
  set block [ord::get_db_block]
  set budgets {
    {rsp_out* core_clk 0}
    {zero_out* core_clk 0}
    {hold_out* core_clk 0}
    {scan_out\[[012]\] core_clk 60}
    {scan_out\[3\] ring_clk 60}
    {ring_out_* ring_clk 30}
  }
  set count 0
  set unclocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sb_bank"} {
      continue
    }
    set bank [$inst getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      foreach budget $budgets {
        lassign $budget pattern clock hold
        if {![string match $pattern $pin]} {
          continue
        }
        set from [get_pins $bank/$clock]
        set to [get_pins $bank/$pin]
        if {[llength [get_timing_edges -from $from -to $to]] == 0} {
          lappend unclocked $pin
          break
        }
        foreach corner [dict keys [dict get $insertions $clock]] {
          set value [expr {[dict get $insertions $clock $corner] + 8 + $hold - 15}]
          set_assigned_delay -cell -min -scene $corner -from $from -to $to $value
        }
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no bank output took a hold budget"
  }
  # Outputs that the view gives no arc from their clock, such as those
  # driven only from chain inputs, keep their view's timing
  set unclocked [lsort -unique $unclocked]
  if {[llength $unclocked]} {
    puts "[llength $unclocked] bank outputs without a clock arc in the view: $unclocked"
  }
  return $count
}

# Give each bank lane input's hold check the earliest arrival that its
# budget allows
# A lane may change no sooner than 25 ps after the bank's mean register
# arrival, while the view's hold check at a lane pin asks only for what the
# bank's own port buffer and first register need: about 100 ps after the
# clock pin at FF, against the mean latency of 153.7 ps. In run r17 one
# lane into u_bank4 met the view's check and missed its budget by 8.0 ps
# at FF. Each lane pin's hold check is set to the mean latency plus 25 ps
# at each corner, and the 8 ps hold uncertainty comes on top of it. Only
# the lanes have a budget that starts after the clock; the other inputs'
# budgets start at it or sooner.
# insertions: dict of clock, corner and the bank's mean register latency (ps)
proc assign_bank_lane_holds {insertions} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sb_bank"} {
      continue
    }
    set bank [$inst getName]
    set from [get_pins $bank/core_clk]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![string match lane* $pin]} {
        continue
      }
      set to [get_pins $bank/$pin]
      if {[llength [get_timing_edges -from $from -to $to]] == 0} {
        continue
      }
      dict for {corner latency} [dict get $insertions core_clk] {
        set_assigned_check -hold -scene $corner -from $from -to $to [expr {$latency + 25}]
      }
      incr count
    }
  }
  if {$count == 0} {
    error "no bank lane input took a hold budget"
  }
  return $count
}
