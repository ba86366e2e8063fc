# sb_bank abstract and timing views

source flow/sb_bank/setup.tcl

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

# Give the model an unconnected input that comes last in port order
# write_timing_model reads the clock-to-output arrivals only after its
# search from each input in turn, and the search from the last input
# leaves no clocked arrival in that input's fan-out: run r17's views had no
# core_clk arc at zero_out[0], behind zero_in[0], so the top neither timed
# it from the bank's register nor held it to its budget. The extra input
# feeds nothing; it exists only in this session, after the abstract is
# written, and its pin is taken out of the written model.
set order_port zzz_model_order
set order_net [odb::dbNet_create [ord::get_db_block] $order_port]
[odb::dbBTerm_create $order_net $order_port] setIoType INPUT
set liberty $views_dir/sb_bank_$view_corner.lib
write_timing_model -library_name sb_bank_$view_corner -cell_name sb_bank $liberty.new
set handle [open $liberty.new]
set text [read $handle]
close $handle
set pin_group [format {\n    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} $order_port]
if {[regsub $pin_group $text {} text] != 1 || [string first $order_port $text] >= 0} {
  error "the model's extra input $order_port was not found alone in $liberty.new"
}
set handle [open $liberty.new w]
puts -nonewline $handle $text
close $handle
file rename -force $liberty.new $liberty

# Write the mean register latency behind the core clock pin
# The top clocks its own registers at the bank pins' arrival plus this.
set insertion [mean_clock_arrival core_clk]
set insertion_file $views_dir/sb_bank_insertion_${view_corner}_ps.txt
set file [open $insertion_file.new w]
puts $file [format %.1f $insertion]
close $file
file rename -force $insertion_file.new $insertion_file
puts [format "Mean core clock latency %.1f ps at %s" $insertion $view_corner]
