# ECO detailed routing

# Name the stage that the route saves
if {![info exists eco_stage]} {
  set eco_stage eco
}

# Route an ECO's database in detail from its guides and save it as the ECO's stage
# With the routed wires kept, the detailed route stopped with DRT-1231 on
# the pin of a flop that no edit had touched, in the editing session and
# in a session of its own alike. From the guides alone the top routed
# clean in about 25 minutes at 8 threads, three runs out of three.
# The clock nets keep their wires, since the ECO balanced the trees on
# them. Routed again from the guides in run r18's first ECO, the ring
# clock's pins at the banks spread from 7.9 ps at the ECO to 22.0 ps at SS,
# and the ring inputs into u_bank0 missed hold by up to 14.3 ps at FF
# (0.101 ns in all) in the flow's final timing.
# A clock net that the ECO edited has no wire left and is routed here.
proc route_eco_from_guides {} {
  global build_dir eco_stage
  set block [ord::get_db_block]

  # Take the wires off every net but the supplies and the clock nets
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr cleared
  }
  if {$kept == 0} {
    error "no clock net has a wire to keep"
  }
  puts "Took the wires off $cleared nets and kept those of $kept clock nets"

  # Route in detail
  # A marker or two can stand for dozens of iterations, so the search stops
  # at 20 and the nets at any marker left are routed once more.
  detailed_route -output_drc $build_dir/${eco_stage}_drc.rpt -save_guide_updates -droute_end_iter 20 -verbose 1
  set left [detailed_route_num_drvs]
  puts "detailed route: $left violations"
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
    detailed_route -output_drc $build_dir/${eco_stage}_drc.rpt -save_guide_updates -verbose 1
    set left [detailed_route_num_drvs]
    puts "detailed route, second pass: $left violations"
  }
  if {$left > 0} {
    save_stage ${eco_stage}_failed
    error "the ECO's routing left $left violations, see $build_dir/${eco_stage}_drc.rpt"
  }

  # Fail on any net that the router left without wire
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    save_stage ${eco_stage}_failed
    error "[llength $open] nets have no wire after the ECO: [lrange $open 0 9]"
  }
  save_stage $eco_stage
}
