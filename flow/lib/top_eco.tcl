# Top ECO procedures

# Open a routed stage on its extracted wires, then the constraints
# The resizer estimates the wires of every net that an edit changes from
# the placement, since without a source of estimates it times such a net
# by the wire load model, with no wire at all. Nets left alone keep their
# extracted wires.
proc open_extracted {stage spef} {
  global build_dir func_sdc
  open_stage $stage {SS FF} 0
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$spef
  }
  set ::clock_tree_built 1
  read_sdc $func_sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  est::set_parasitics_src placement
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

# List a net's pins, with their cells and places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Note every net's pins and every cell's master before the edits
proc note_netlist {} {
  global nets_before masters_before
  set block [ord::get_db_block]
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}

# Legalize only new and resized cells
# Every other placed cell is locked while the placer runs, so that its
# global routes stand and fewer nets get new guides.
proc legalize_new {} {
  global masters_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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

# List the signal nets whose pins changed or moved since note_netlist
proc changed_nets {} {
  global nets_before
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Take the wires off every net whose pins changed or moved, and count them
proc unroute_changed_nets {} {
  set changed [changed_nets]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $changed]
}

# Hold the port nets and port buffers as they are
# The detailed router lost the connection to three off-track input pins
# (DRT-0206) when a repair had changed their nets and only the changed nets
# were routed again, so repair works behind the port buffers.
proc hold_ports {} {
  global port_buffers held_nets held_cells
  set port_nets {}
  set port_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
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
}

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

# Hold the nets of functional paths with little setup slack
# Returns the nets, which are held when the call returns.
proc hold_critical_nets {slack} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $slack -group_path_count 20000 -endpoint_path_count 1] {
    foreach point [lrange [get_property $path_end points] 1 end] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net]} {
        lappend names [get_full_name $net]
      }
    }
  }
  if {[llength $names] == 0} {
    return {}
  }
  set nets [get_nets [lsort -unique $names]]
  set_dont_touch $nets
  return $nets
}

# Mend hold at the pins that repair leaves short, with delay cells of their own
# Repair inserts nothing ahead of some bank pins and does not take removal
# checks, so each such pin gets up to four delay cells until it meets hold
# with the margin, unless the pin has too little functional setup slack to
# give. Pins are named first, since an edit ends the paths that the search
# returned. The SDC's times are in ps. The mode is the one in force, func
# or shift. Returns the cells added.
proc mend_hold {mode margin setup_needed prefix} {
  global mended_count
  if {![info exists mended_count]} {
    set mended_count 0
  }
  set short_pins [lmap path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    get_full_name [$path_end pin]
  }]
  if {$mode eq "shift"} {
    func_mode
  }
  set setup_slack [dict create]
  foreach name $short_pins {
    dict set setup_slack $name [get_property [get_pins $name] slack_max]
  }
  if {$mode eq "shift"} {
    shift_mode
  }
  set added 0
  foreach name $short_pins {
    set pin [get_pins $name]
    if {[dict get $setup_slack $name] < $setup_needed} {
      puts [format "%s: hold slack %s ps left, functional setup slack %s ps" $name [get_property $pin slack_min] [dict get $setup_slack $name]]
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    for {set count 0} {$count < 4 && [get_property $pin slack_min] < $margin} {incr count} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
        -location $location -buffer_name ${prefix}_$mended_count -net_name ${prefix}_${mended_count}_out
      incr mended_count
      incr added
    }
    puts [format "%s: hold slack %s ps after %d delay cells" $name [get_property $pin slack_min] $count]
  }
  return $added
}
