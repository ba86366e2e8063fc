# sortie_sb timing on the extracted layout

source flow/sortie_sb/setup.tcl
source flow/lib/top_clock.tcl

set mode $::env(MODE)
set corners {SS FF}
set views [dict create]
foreach corner $corners {
  dict set views $corner [glob -nocomplain $bank_views/sb_bank_${corner}.lib]
}
read_platform_libs $corners $views
read_db $build_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/sortie_sb.$mode.sdc

# Report slack at each corner, then the worst paths
set report $build_dir/timing_$mode.rpt
set file [open $report w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {label side} {setup max hold min} {
    puts $file [format "%s_%s_wns_ns %.4f" $label $corner [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
    puts $file [format "%s_%s_tns_ns %.4f" $label $corner [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
close $file
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set insertions [dict create]
foreach corner $corners {
  dict set insertions core_clk $corner [bank_insertion $corner]
  dict set insertions ring_clk $corner [view_clock_tree_path ring_clk $corner]
}
report_clock_pins $build_dir/clock_pins_$mode.rpt $insertions

set file [open $report]
puts [join [lrange [split [read $file] "\n"] 0 12] "\n"]
close $file
