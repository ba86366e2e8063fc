# sb_bank timing ECO

source flow/sb_bank/setup.tcl

read_platform_libs {SS TT FF}
read_db $build_dir/route.odb
set_platform_rc
set_platform_dont_use
set block [ord::get_db_block]

# Read the routed wires as extracted in a session of their own
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/route.spef
}

# Read the constraints on the extracted wires, as sign-off does
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read.
set ::clock_tree_built 1
read_sdc_strict $func_sdc

# Leave scan_en free, so that the shift paths are judged too
unset_case_analysis [get_ports scan_en]

# Estimate the wires of every net that the repairs change
# Without a source of estimates the resizer times a new or changed net by
# the wire load model, with no wire at all. In trial r19 a net that slew
# repair split here was timed at 66 fF and a 52 ps slew, and came out of
# the final extraction at 85 fF and 366 ps, which took its worst path from
# 85 ps of slack to -44 ps.
# Nets left alone keep their extracted wires.
est::set_parasitics_src placement

# Count what sign-off would fail
proc violations {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set electrical 0
  foreach check {-max_slew -max_capacitance -max_fanout} {
    tee -variable found -quiet [list report_check_types $check -violators]
    incr electrical [regexp -all -line {\(VIOLATED\)} $found]
  }
  puts [format "Setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

# List the hold buffers that hold setup back without need
# Hold repair at the clock stage put HB4 cells ahead of lane-match
# registers, which cost 85 ps at SS each on paths that missed setup on the
# routed bank (32 of them within 10 ps of a miss in run r15), while hold
# there kept 51 ps or more at the worst corner with the HB4's 38 ps at FF
# in it. Such a cell becomes a BUFx2 when its output has under 10 ps of
# setup slack and hold would keep 10 ps without any of its delay at every
# corner. The BUFx2 adds about 9 ps at FF, which covers the 8 ps by which
# the flow reads hold at FF better than sign-off.
# The cell is resized rather than removed, because the incremental global
# router stops with GRT-0703 on a net whose buffer was taken out.
set hold_to_plain {}
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set output [get_pins $name/Y]
  if {[get_property $output slack_max] >= 10} {
    continue
  }
  set spare 1e9
  foreach corner {SS TT FF} {
    set path_end [find_timing_paths -path_delay min -through $output -corner $corner]
    set arrivals [dict create]
    foreach point [get_property $path_end points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
    set spare [expr {min($spare, [get_property $path_end slack] - $delay)}]
  }
  if {$spare >= 10} {
    lappend hold_to_plain $name
  }
}
puts "[llength $hold_to_plain] hold buffers to make plain buffers"

# Leave the routed database as it is when nothing needs repair
file delete $build_dir/eco_global.odb
if {![violations] && [llength $hold_to_plain] == 0} {
  puts "Nothing to repair, the routed database stands as it is"
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  exit
}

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

# Hold the port buffers as they are
# The top sees only their pins, and setup repair would otherwise remove
# or move them.
set held {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend held [[$iterm getInst] getName]
    }
  }
}
set held_cells [get_cells $held]

# Repair slew, then hold at every corner
# The incremental router starts before the first edit, so that it takes
# every net that the repairs change. Nets that the repairs touch carry only
# estimated wires here, and in run r13 three long nets came out of the
# final extraction up to 17 ps over the slew limit, so slew keeps 15% in
# hand. Full setup repair here upsized loads of the 84-load lane-match net,
# whose new wires then took the worst path from -9.4 ps at the route
# stage to -53.5 ps in run r14 and -70.3 ps when only the changed nets
# were routed again, so setup gets sizing alone, below.
global_route -start_incremental
foreach name $hold_to_plain {
  replace_cell [get_cells $name] BUFx2_ASAP7_75t_L
}
set_dont_touch $held_cells
# A net whose only load is a held port buffer cannot take a buffer ahead of
# it, and repair_design then stops with RSZ-3006, as it did on the bank
# built with a 70 ps chain input budget. The port buffer of the net that the
# error names is freed, so that repair can size it or buffer in front of it,
# and repair runs again from where it stopped. Every freed buffer is listed.
set freed {}
for {set attempt 1} {1} {incr attempt} {
  set log_file $build_dir/eco_repair_design_$attempt.log
  if {![catch {tee -file $log_file [list repair_design -slew_margin 15 -cap_margin 10]} message]} {
    break
  }
  set text [read [set handle [open $log_file]]][close $handle]
  if {$attempt > 20 || ![regexp {Failed to insert buffer before loads for net (\S+)} $text -> net_name]} {
    error "repair_design stopped: $message"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    error "repair_design stopped on net $net_name, which is not in the database"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name in $held} {
      lappend loads $name
    }
  }
  if {[llength $loads] == 0} {
    error "repair_design stopped on net $net_name, which has no held load"
  }
  puts "repair_design stopped on net $net_name: freeing port buffers $loads"
  unset_dont_touch [get_cells $loads]
  lappend freed {*}$loads
}
puts "[llength $freed] port buffers freed for repair_design: $freed"
unset_dont_touch $held_cells
repair_hold -hold_margin 10

# Resize the cells of the paths that still miss setup
# Only sizing runs, and the cells on nets of more than 32 loads are held
# with the port buffers, so that the lane-match net keeps its pins and
# wires. In run r15 this left the chains from rsp_in to rsp_out 7 ps short,
# on a mux whose NAND2x2 drove the output buffer's wire with a 57 ps slew.
# Sizing aims 6 ps over. Aimed 2 ps over, the routed bank of run r20 read
# its worst lane path at +0.25 ps in the flow's own final timing and at
# -1.1 ps at sign-off.
set wide_net_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 32} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend wide_net_cells [string map {\\ {}} [[$iterm getInst] getName]]
  }
}
set sizing_held [get_cells [lsort -unique [concat $held $wide_net_cells]]]
puts "[llength $sizing_held] cells held while sizing"
if {[llength $sizing_held] < [llength [lsort -unique [concat $held $wide_net_cells]]]} {
  error "some cells to hold were not found"
}
set_dont_touch $sizing_held
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -setup_margin 6
unset_dont_touch $sizing_held
violations

# Legalize only new and resized cells
# Every other placed cell is locked while the placer runs, so that its
# global routes stand and few nets get new guides.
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "Unrouted $unrouted changed nets"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/eco_congestion.rpt
global_connect

# Save the globally routed edits for the detailed route
save_stage eco_global
