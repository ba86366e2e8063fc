# Floorplan and scan check for sb_bank

source flow/lib/platform.tcl

set input $::env(CHECK_INPUT)
puts "Checking $input"
if {[file extension $input] eq ".def"} {
  read_platform_lefs
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc verdict {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item $detail"
  } else {
    incr failed
    puts "FAIL $item $detail"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Utilization of cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area > 0 && [llength [$block getRows]] > 0} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  verdict [expr {abs($utilization - 54.0) <= 2.0}] utilization [format "%.2f%% (54 +- 2)" $utilization]
} else {
  verdict 0 utilization "no core rows"
}

# Macros: five, R0 or MY, in one row about 8 um above the core's south edge
verdict [expr {[llength $macros] == 5}] macro_count "[llength $macros] (5)"
set heights {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY}}] macro_orientation "$name $orient"
  set above [expr {double([[$inst getBBox] yMin] - [$core yMin]) / $dbu}]
  lappend heights $above
  verdict [expr {$above >= 7.0 && $above <= 9.0}] macro_row "$name [format %.3f $above] um above the core edge (7 to 9)"
}
verdict [expr {[llength [lsort -unique $heights]] <= 1}] macro_row_aligned "heights [lsort -unique $heights]"

# Keep-outs: every macro has a halo, and no cell lies in a macro or its halo
set keepouts {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict 0 macro_halo "[$inst getName] has none"
    continue
  }
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  verdict [expr {[$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0}] macro_halo \
    "[$inst getName] [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]] um"
  lappend keepouts $keepout
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
if {[llength $keepouts] > 0} {
  verdict [expr {[llength $intruders] == 0}] macro_keepout "[llength $intruders] cells inside [lrange $intruders 0 4]"
}

# Pin sides and layers by interface
set sides {
  {lane* north} {core_clk north} {core_rst_n north}
  {rsp_in* west} {zero_in* west} {hold_in* west}
  {rsp_out* east} {zero_out* east} {hold_out* east}
  {drain_* south} {ring_* south} {scan_* south} {test_mode south} {bank_id* south}
}
set layers {north M5 south M5 west {M2 M4} east {M2 M4}}
set macro_top 0
foreach inst $macros {
  set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
}
set pins [dict create]
set wrong 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    verdict 0 pin_placed "$name"
    incr wrong
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  dict set pins $name [list $edge $layer $x $y]
  set want ""
  foreach rule $sides {
    if {[string match [lindex $rule 0] $name]} {
      set want [lindex $rule 1]
      break
    }
  }
  if {$edge ne $want} {
    verdict 0 pin_side "$name on $edge, wants $want"
    incr wrong
  } elseif {$layer ni [dict get $layers $edge]} {
    verdict 0 pin_layer "$name on $layer, wants [dict get $layers $edge]"
    incr wrong
  } elseif {$edge in {west east} && $y <= $macro_top} {
    verdict 0 pin_window "$name at [um $y] um, below the macro row's top at [um $macro_top] um"
    incr wrong
  }
}
verdict [expr {$wrong == 0}] pin_sides "[dict size $pins] pins placed, $wrong misplaced"

# Pins on their layer's tracks, and still on track where MY moves x to W - x
set width [$die dx]
set tracks [dict create]
set off_track {}
dict for {name place} $pins {
  lassign $place edge layer x y
  if {![dict exists $tracks $layer]} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set on [dict create]
    if {$grid ne "NULL"} {
      foreach track [$grid getGridX] {
        dict set on x$track 1
      }
      foreach track [$grid getGridY] {
        dict set on y$track 1
      }
    }
    dict set tracks $layer $on
  }
  set on [dict get $tracks $layer]
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set ok [expr {[dict exists $on x$x] && [dict exists $on x[expr {$width - $x}]]}]
  } else {
    set ok [dict exists $on y$y]
  }
  if {!$ok} {
    lappend off_track "$name on $layer at [um $x] [um $y]"
  }
}
verdict [expr {[llength $off_track] == 0}] pin_tracks \
  "[llength $off_track] of [dict size $pins] pins off track here or under MY: [lrange $off_track 0 3]"
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq "M5"}] supply_pins "on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}] (M5)"

# Core clock at the on-grid centre of the north edge
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {[dict exists $pins core_clk]} {
  lassign [dict get $pins core_clk] edge layer x y
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set on_track [expr {$grid ne "NULL" && $x in [$grid getGridX]}]
  verdict [expr {$edge eq "north" && $x == $centre && $on_track}] core_clk_centre \
    "at [um $x] on $layer, centre [um $centre], on track $on_track"
} else {
  verdict 0 core_clk_centre "no core_clk pin"
}

# Ring and scan pins in pairs about the centre line
set pairs 0
set asymmetric {}
dict for {name place} $pins {
  if {![regexp {^(ring|scan)_in(.*)$} $name -> kind rest]} {
    continue
  }
  set partner ${kind}_out$rest
  if {![dict exists $pins $partner]} {
    lappend asymmetric "$name has no $partner"
    continue
  }
  incr pairs
  lassign $place edge layer x
  lassign [dict get $pins $partner] partner_edge partner_layer partner_x
  if {$x + $partner_x != 2 * $centre || $layer ne $partner_layer || $edge ne $partner_edge} {
    lappend asymmetric "$name at [um $x] and $partner at [um $partner_x]"
  }
}
verdict [expr {$pairs > 0 && [llength $asymmetric] == 0}] pin_pairs "$pairs pairs, [llength $asymmetric] off: [lrange $asymmetric 0 3]"

# SLVT share of the standard cells, taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells > 0} {
  set share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$share <= 25.0}] slvt_share [format "%.2f%% of %d cells (at most 25%%)" $share $cells]
} else {
  verdict 0 slvt_share "no cells"
}

# Routing layers: signals up to M5, nothing drawn above it
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
verdict [expr {$max_name eq "M5"}] routing_layer "max signal layer $max_name (M5)"
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
        lappend above [$net getName]/[$layer getName]
      }
    }
  }
}
verdict [expr {[llength $above] == 0}] supply_layer "[llength [lsort -unique $above]] supply shapes above M5"

# Scan chains: four, from scan_in[k] to scan_out[k], holding every scan flop
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Follow a net through buffers and inverters to the next scan input or to the chain's port
# Hold repair puts delay cells and inverters on the chains of a routed bank.
proc next_in_chain {net out_port} {
  set queue [list $net]
  set found ""
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return ""
}

# Count the flops from scan_in[chain] to scan_out[chain], or -1 if unstitched
proc trace_chain {chain limit} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    return -1
  }
  set net [$in_term getNet]
  set length 0
  while {$length <= $limit} {
    set next [next_in_chain $net "scan_out\[$chain\]"]
    if {$next eq "port"} {
      return $length
    }
    if {$next eq ""} {
      return -1
    }
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      return -1
    }
  }
  return -1
}
set chained 0
set stitched 1
for {set chain 0} {$chain < 4} {incr chain} {
  set length [trace_chain $chain $scan_flops]
  if {$length < 0} {
    set stitched 0
    verdict 0 scan_chain "chain $chain not stitched yet"
  } else {
    incr chained $length
    verdict [expr {$length > 0}] scan_chain "chain $chain holds $length flops"
  }
}
if {$stitched} {
  verdict [expr {$chained == $scan_flops}] scan_flops "$chained of $scan_flops scan flops on the chains"
} else {
  verdict 0 scan_flops "$scan_flops scan flops, chains not stitched yet"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
