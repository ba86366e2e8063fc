# sb_bank timing ECO

source flow/sb_bank/setup.tcl

read_platform_libs {SS FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_platform_rc
set_platform_dont_use

# Leave scan_en free, so that the shift paths are judged too
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# Read the routed wires as extracted in a session of their own
# Extraction drops the router's patches from the database in memory, and
# this session may write it again.
read_spef -corner SS $build_dir/route.spef
read_spef -corner FF $build_dir/route.spef

# Count what sign-off would fail
proc violations {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set electrical 0
  foreach kind {max_slew max_capacitance max_fanout} {
    tee -variable found -quiet [list report_check_types -$kind -violators]
    incr electrical [regexp -all -line {\(VIOLATED\)} $found]
  }
  puts [format "Setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

if {![violations]} {
  puts "Nothing to repair, the routed database stands as it is"
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  exit
}

# Note each net's pins and each instance's place before the edits
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  dict set before [$net getName] [lsort $pins]
}

# Repair slew and capacitance, then setup, then hold with its margin
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Unroute every net whose pins changed or moved, so the router takes them again
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [lsort $pins]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "Unrouted $unrouted changed nets"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
global_connect

# Route the changed nets in detail
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
set left [detailed_route_num_drvs]
puts "Detailed route violations: $left"
if {$left > 0} {
  save_stage eco_failed
  error "the ECO's routing left $left violations, see $build_dir/eco_drc.rpt"
}

save_stage eco

# Judge the result with fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
violations
set_case_analysis 0 [get_ports scan_en]
report_stage eco
