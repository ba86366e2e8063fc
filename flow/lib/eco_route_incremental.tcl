# ECO detailed routing that keeps the routed wires

# Name the stage that the route saves
if {![info exists eco_stage]} {
  set eco_stage eco
}

# Route the nets that an ECO unrouted, keep every other wire, and save the
# result as the eco stage
# On the top of run r14, routing every net again from the ECO's guides left
# 4 M5 spacing markers by the south pins after its second pass, while this
# routed clean in 4 iterations. In run r13 it had stopped with DRT-1231 on
# a flop pin that no edit had touched, so the flow falls back to routing
# from the guides when this fails.
# A pin that stopped an earlier attempt with DRT-1231 (no access point) is
# named in ECO_UNROUTE_PINS: its net loses its wires and is routed again
# with the ECO's nets. In run r18 the top's ECO stopped so at the SE pin
# of a flop that no edit had touched.
proc route_eco_keeping_wires {} {
  global build_dir eco_stage
  set block [ord::get_db_block]
  if {[info exists ::env(ECO_UNROUTE_PINS)]} {
    foreach name [regexp -all -inline {\S+} $::env(ECO_UNROUTE_PINS)] {
      set slash [string last / $name]
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "no instance $inst_name for the pin $name"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "the pin $name has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "Took the wires off [$net getName] at $name, which had no access point"
    }
  }
  detailed_route -output_drc $build_dir/${eco_stage}_drc.rpt -droute_end_iter 30 -verbose 1
  set left [detailed_route_num_drvs]
  puts "incremental detailed route: $left violations"

  # Route the nets at any marker left once more
  if {$left > 0} {
    set file [open $build_dir/${eco_stage}_drc.rpt]
    set markers [read $file]
    close $file
    foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $build_dir/${eco_stage}_drc.rpt -droute_end_iter 30 -verbose 1
    set left [detailed_route_num_drvs]
    puts "incremental detailed route, second pass: $left violations"
  }
  if {$left > 0} {
    save_stage ${eco_stage}_failed
    error "the ECO's incremental routing left $left violations, see $build_dir/${eco_stage}_drc.rpt"
  }
  fail_on_open_nets
  save_stage $eco_stage
}

# Fail on any signal net with more than one pin and no wire
proc fail_on_open_nets {} {
  global eco_stage
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    save_stage ${eco_stage}_failed
    error "[llength $open] nets have no wire after the ECO: [lrange $open 0 9]"
  }
}
