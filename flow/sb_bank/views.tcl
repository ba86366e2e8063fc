# sb_bank abstract and timing views

source flow/sb_bank/setup.tcl
source flow/lib/timing_model.tcl

set view_corner $::env(VIEW_CORNER)
set view_source $::env(VIEW_SOURCE)
read_platform_libs $view_corner
read_db $build_dir/$view_source.odb

# Read the constraints as the views want them
# Without drivers on the ports, which write_timing_model would add to every
# arc, and with scan_en free, so that one model serves both modes. Once the
# tree is built, the views carry its latency to the top.
set ::writing_views 1
set ::clock_tree_built [expr {$view_source ne "place"}]
read_sdc $func_sdc
set_platform_rc

# Take the wires from this corner's extraction once the partition is routed
if {$view_source eq "final"} {
  read_spef $build_dir/final_$view_corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write each view under a temporary name and rename it, so that a reader
# never sees half a file
set views_dir $build_dir/views
file mkdir $views_dir
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/sb_bank.lef.new
  file rename -force $views_dir/sb_bank.lef.new $views_dir/sb_bank.lef
  if {$view_source eq "final"} {
    file copy -force $build_dir/final.gds $views_dir/sb_bank.gds.new
    file rename -force $views_dir/sb_bank.gds.new $views_dir/sb_bank.gds
  }
}

# Write the timing model of this corner
set liberty $views_dir/sb_bank_$view_corner.lib
write_ordered_timing_model $liberty sb_bank_$view_corner sb_bank

# Write the mean register latency behind the core clock pin
# The top clocks its own registers at the bank pins' arrival plus this.
set insertion [mean_clock_arrival core_clk]
set insertion_file $views_dir/sb_bank_insertion_${view_corner}_ps.txt
set file [open $insertion_file.new w]
puts $file [format %.1f $insertion]
close $file
file rename -force $insertion_file.new $insertion_file
puts [format "Mean core clock latency %.1f ps at %s" $insertion $view_corner]
