# Flat timing of sortie_sb with its banks

# Take one mode and one corner from make
set mode $::env(MODE)
set corner $::env(CORNER)
set session "$mode $corner"
set out_dir $::env(OUT)
file mkdir $out_dir

# Report progress with the time taken so far
set started [clock seconds]
proc progress {message} {
  global session started
  puts [format "flat_timing %s: %s (%d s)" $session $message [expr {[clock seconds] - $started}]]
}

# Read the kit's views of this corner
source flow/lib/platform.tcl
suppress_msg 1212
foreach library [platform_libs $corner] {
  read_liberty $library
}
progress "read the $corner views"

# Link the top with the bank as a netlist
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sortie_sb
set banks {}
foreach index {0 1 2 3 4 5 6 7} {
  set bank [get_cells u_bank$index]
  if {$bank eq ""} {
    error "no instance u_bank$index"
  }
  lappend banks $bank
  if {![get_property $bank is_hierarchical]} {
    error "[get_full_name $bank] is linked to a Liberty cell, not to the bank netlist"
  }
}
progress "linked [sta::network_leaf_instance_count] cells"

# Read the parasitics of each level, the bank's once for each instance
# Without SPEF files every wire counts as ideal, which only a placed
# database without extraction may use.
if {$::env(TOP_SPEF) eq "" || $::env(BANK_SPEF) eq ""} {
  set parasitics none
  progress "no parasitics read, wires are ideal"
} else {
  set parasitics spef
  read_spef $::env(TOP_SPEF)
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
  }
  progress "read the top's SPEF and the bank's for each of the 8 instances"
}

# Read the top's constraints as signoff does, with the clocks propagated
# The constraints' port budgets then count from the mean arrival at every
# register of the flat design.
set ::clock_tree_built 1
read_sdc constraints/sortie_sb.$mode.sdc
progress "read constraints/sortie_sb.$mode.sdc"
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
  progress "read $::env(EXTRA_SDC) after them"
}
set_propagated_clock [all_clocks]

# Hold scan enable at the scan flops rather than at the port
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the
# gated registers would go untimed. Holding SE at each flop keeps the
# chains selected and lets the clock through the gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [all_registers -cells] -filter "direction == input && lib_pin_name == SE"]
  set_case_analysis 1 $scan_enables
  progress "held SE at [llength $scan_enables] scan flops instead of scan_en"

  # Leave the scan flops' D pins unchecked while SE is held
  # The flop takes SI whenever SE is 1, so nothing on D is sampled in this
  # mode. The kit's view has checks on D under !SE and an unconditional one
  # beside them, which OpenSTA applies whatever SE holds. In run r14 those
  # checks failed hold by up to 44.1 ps at FF between the clocks inside the
  # banks.
  set scan_data [get_pins -of_objects [get_cells -of_objects $scan_enables] -filter "lib_pin_name == D"]
  set_false_path -to $scan_data
  progress "left [llength $scan_data] D pins of scan flops unchecked"
}

# Count the loaded nets that the SPEF files leave out, whole or in part
# Drivers without loads, such as the clock tree's dummy loads and unread
# register file outputs, need no parasitics.
if {$parasitics eq "spef"} {
  report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
  set file [open $out_dir/annotation.rpt]
  set lines [split [read $file] "\n"]
  close $file
  set unannotated {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver eq "" && [get_ports -quiet $name] ne ""} {
        set driver [sta::get_port_pin [get_ports $name]]
      }
      if {$driver eq ""} {
        lappend unannotated "$name (not found in the netlist)"
        continue
      }
      set loads 0
      set connected [$driver connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
          incr loads
        }
      }
      $connected finish
      if {$section eq "partial" || $loads > 0} {
        lappend unannotated "$name ($section)"
      }
    }
  }
  progress "[llength $unannotated] loaded drivers without full parasitics"
}

# Time setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
progress [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]

# Count failing endpoints in each level, up to a limit for each clock
set failing_limit 5000
proc failing_endpoints {side} {
  set counts [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $::failing_limit -endpoint_path_count 1 -slack_max -0.0001] {
    set endpoint [get_full_name [$path_end pin]]
    set level [expr {[regexp {^(u_bank\d)/} $endpoint -> name] ? $name : "top"}]
    dict incr counts $level
  }
  return $counts
}
set setup_failing [failing_endpoints max]
set hold_failing [failing_endpoints min]

# Write the worst paths
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields $fields -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields $fields -digits 1 > $out_dir/hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end > $out_dir/hold_endpoints.rpt
progress "wrote the worst paths to $out_dir"

# Show the ten worst of each check
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary

# Give the verdict
set verdict PASS
set notes {}
if {$setup_wns < 0 || $hold_wns < 0} {
  set verdict FAIL
}
# A run without extracted wires develops the script, and signs off nothing
if {$parasitics eq "none"} {
  set verdict FAIL
  lappend notes "no SPEF read, so wires are ideal and nothing is signed off"
}
if {$parasitics eq "spef" && [llength $unannotated] > 0} {
  set verdict FAIL
  lappend notes "[llength $unannotated] loaded nets lack parasitics: [join [lrange $unannotated 0 4] {, }]"
}
set result [open $out_dir/timing.txt w]
puts $result "session $mode $corner"
puts $result "parasitics $parasitics"
puts $result [format "setup_wns_ps %.1f" $setup_wns]
puts $result [format "setup_tns_ps %.1f" $setup_tns]
puts $result [format "hold_wns_ps %.1f" $hold_wns]
puts $result [format "hold_tns_ps %.1f" $hold_tns]
puts $result "failing_limit $failing_limit"
foreach level [lsort [dict keys $setup_failing]] {
  puts $result "setup_failing $level [dict get $setup_failing $level]"
}
foreach level [lsort [dict keys $hold_failing]] {
  puts $result "hold_failing $level [dict get $hold_failing $level]"
}
foreach note $notes {
  puts $result "note $note"
}
puts $result "verdict $verdict"
close $result
progress "timing $verdict"

# Measure the bank budgets in the same session
if {[info exists ::env(BUDGET_FILE)] && $::env(BUDGET_FILE) ne ""} {
  source scripts/budgets.tcl
}
