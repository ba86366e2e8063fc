# sb_bank watermark ECO, bit 5 removal

source flow/sb_bank/setup.tcl
source flow/lib/top_eco.tcl

read_platform_libs {SS TT FF}
read_db $::env(START_DB)
set_platform_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the three registers of bit 5
# Saturation at 25 leaves bit 5 of every written watermark at 0, so these
# hold 0 once the first value has passed them. Each one's logic loads go
# on a tie cell at QN's value of 1, and its chain closes around it.
set removed_names {u_ring_node.control_ring u_ring_node.control_held control}
set flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach register $removed_names {
    set rest [string range $name [string length "$register\[5\]"] end]
    if {[string first "$register\[5\]" $name] == 0 && ($rest eq "" || [string index $rest 0] eq "\$")} {
      if {[dict exists $flops $register]} {
        error "two instances of $register\[5\]: [[dict get $flops $register] getName] and [$inst getName]"
      }
      dict set flops $register $inst
    }
  }
}
foreach register $removed_names {
  if {![dict exists $flops $register]} {
    error "found no instance of $register\[5\]"
  }
  set master [[[dict get $flops $register] getMaster] getName]
  if {![string match SDFH* $master]} {
    error "$register\[5\] is a $master, not a scan flop"
  }
}

# List what a load's cone holds: chain (a scan flop's SI pin or a scan
# output port), logic, or both
# Hold repair leaves buffers, delay cells and inverters on a routed bank's
# chains, so each is followed to its loads.
proc load_kinds {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
    return chain
  }
  if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return logic
  }
  set output [[$inst findITerm Y] getNet]
  set kinds {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend kinds {*}[load_kinds $load]
    }
  }
  foreach bterm [$output getBTerms] {
    lappend kinds [expr {[string match scan_out* [$bterm getName]] ? "chain" : "logic"}]
  }
  return [lsort -unique $kinds]
}

# Move every load of a net whose cone is the chain alone onto the scan
# input net, and look behind a buffer that feeds the chain and logic both,
# which stays with the logic; return the count of logic loads left
proc move_chain_loads {net scan_in skip} {
  global rewired
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip || ![$iterm isInputSignal]} {
      continue
    }
    set kinds [load_kinds $iterm]
    set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$kinds eq "chain"} {
      $iterm disconnect
      $iterm connect $scan_in
      lappend rewired $where
      puts "  the chain goes on at $where, now on [$scan_in getName]"
    } elseif {$kinds eq "logic"} {
      incr logic
    } else {
      puts "  $where buffers both the chain and logic"
      move_chain_loads [[[$iterm getInst] findITerm Y] getNet] $scan_in NULL
      incr logic
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      incr logic
      continue
    }
    $bterm disconnect
    $bterm connect $scan_in
    lappend rewired [$bterm getName]
    puts "  the chain ends at [$bterm getName], now on [$scan_in getName]"
  }
  return $logic
}

# Take the wires' record before the edits, as the saturation step did
remove_fillers
note_netlist
global_route -start_incremental

set added {}
set rewired {}
foreach register $removed_names {
  set flop [dict get $flops $register]
  set name [$flop getName]
  set scan_in [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$scan_in eq "NULL" || $output eq "NULL"} {
    error "$name has no scan input or no output net"
  }

  # Move the chain's next element onto the removed flop's scan input net
  puts "$name:"
  set logic_loads [move_chain_loads $output $scan_in $flop]

  # Drive the logic loads from a tie cell at the register's value
  lassign [$flop getLocation] x y
  [$flop findITerm QN] disconnect
  if {$logic_loads > 0} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] eco_watermark_tie_[string map {. _} $register]5]
    if {$tie eq "NULL"} {
      error "could not add the tie cell of $name"
    }
    [$tie findITerm H] connect $output
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend added $tie
    puts "$name: [$output getName] keeps $logic_loads logic loads, driven high by [$tie getName]"
  } else {
    puts "$name: [$output getName] has no logic load left"
    odb::dbNet_destroy $output
  }

  puts [format "Removed %s (%s) at %.3f %.3f um, clock [[[$flop findITerm CLK] getNet] getName]" $name \
    [[$flop getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  odb::dbInst_destroy $flop
}
puts "Removed [dict size $flops] registers, added [llength $added] tie cells, moved [llength $rewired] chain pins: $rewired"

# Place the tie cells in free sites, every other cell locked
legalize_new
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "Placed %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Unroute every net whose pins changed, so that it gets new guides
set changed [lmap net [changed_nets] {$net getName}]
puts "[llength $changed] nets changed: $changed"
unroute_changed_nets
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
global_connect

# Save the globally routed edits for the detailed route
save_stage eco_global
