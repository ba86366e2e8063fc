# sb_bank extracted timing

source flow/sb_bank/setup.tcl

set mode $::env(TIMING_MODE)
read_platform_libs {SS TT FF}
read_db $build_dir/final.odb
read_spef -corner SS $build_dir/final_SS.spef
read_spef -corner TT $build_dir/final_TT.spef
read_spef -corner FF $build_dir/final_FF.spef
set ::clock_tree_built 1
read_sdc_strict constraints/sb_bank.$mode.sdc

set report $build_dir/final_$mode.rpt
set file [open $report w]
puts $file "mode $mode"
foreach name {SS TT FF} {
  set scene [sta::find_scene $name]
  foreach {label side} {setup max hold min} {
    puts $file [format "${label}_wns_ns_%s %.4f" $name [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
    puts $file [format "${label}_tns_ns_%s %.4f" $name [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
close $file
puts [exec cat $report]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
