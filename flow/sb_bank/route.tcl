# sb_bank routing

source flow/sb_bank/setup.tcl

read_platform_libs {SS FF}
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_platform_rc
set_platform_dont_use
set_wire_rc -clock -layer M5

# Leave scan_en free, so that hold repair covers the shift paths too
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# Check the north and south pins against the M5 straps
# A pin in a strap's column is reached from M4 in the band below the strap's
# end, so only a pin that touches a strap or comes within M5 spacing of it
# is an error.
set m5 [[[ord::get_db] getTech] findLayer M5]
set spacing [$m5 getSpacing]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
set in_column 0
set touching {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m5} {
        continue
      }
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {[$box xMax] + $spacing <= $x0 || [$box xMin] - $spacing >= $x1} {
          continue
        }
        incr in_column
        if {[$box yMax] + $spacing > $y0 && [$box yMin] - $spacing < $y1} {
          lappend touching [$bterm getName]
        }
      }
    }
  }
}
puts "M5 pins in a strap's column: $in_column, within spacing of a strap: [llength $touching]"
if {[llength $touching] > 0} {
  error "M5 pins on a strap: [lrange $touching 0 20]"
}

# Route signals and clocks on M2 to M5
# M1 holds the cells' pins and the rails, as in the platform's own flow.
set_routing_layers -signal M2-M5 -clock M2-M5

# Reserve routing resources by layer, from the placement's congestion map
# M2 reaches nearly every M1 pin, so half of it is kept for pin access.
# M3 was the busiest layer at placement (50%) and carries the vertical nets
# out of the register files' pin channels, where the only overflowed cells
# stood, so it keeps the platform's quarter. M5 was 27% used and has the
# straps already cut from its capacity, so it gets less.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15

# Route globally
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair against global routing, setup at SS and hold at SS and FF
# The hold margin of 5 ps covers flat timing, which reads hold inside the
# partition 4 to 6 ps worse than the partition alone.
# Setup is repaired to 10 ps over, since the hold buffers then took 12 ps
# from the worst setup path in the first routed run.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 5

# Legalize the repair and route its nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

set_case_analysis 0 [get_ports scan_en]
save_stage global_route
report_stage global_route_repair
unset_case_analysis [get_ports scan_en]

# Route in detail
# The first full run held one or two markers from the 6th to the 57th
# iteration, so the search stops at 20 and the pass below reroutes them.
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1 -droute_end_iter 20
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

# Unroute the nets at any marker left and route them once more
# One read net of a register file kept its short to the macro's M4
# blockage through the last twenty iterations, since the router only
# repaired the wire in place.
if {$violations > 0} {
  set file [open $build_dir/route_drc.rpt]
  set markers [read $file]
  close $file
  set unrouted 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "Unrouted $unrouted nets at the markers"
  detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "Detailed route violations after the second pass: $violations"
}
if {$violations > 0} {
  save_stage route_failed
  error "detailed routing left $violations violations, see $build_dir/route_drc.rpt"
}

# Time the stage with the constraints as sign-off reads them
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
save_stage route
report_stage route
