# Timing model writer shared by the levels' views

# Write the loaded design's timing model to a Liberty file, through a
# temporary name, so that a reader never sees half a file
# The model gets an unconnected input that comes last in port order:
# write_timing_model reads the clock-to-output arrivals only after its
# search from each input in turn, and the search from the last input leaves
# no clocked arrival in that input's fan-out. Run r17's bank views had no
# core_clk arc at zero_out[0], behind zero_in[0], so the top neither timed
# it from the bank's register nor held it to its budget. The extra input
# feeds nothing, exists only in this session, after the abstract is
# written, and its pin is taken out of the written model.
proc write_ordered_timing_model {liberty library cell} {
  set order_port zzz_model_order
  set order_net [odb::dbNet_create [ord::get_db_block] $order_port]
  [odb::dbBTerm_create $order_net $order_port] setIoType INPUT
  write_timing_model -library_name $library -cell_name $cell $liberty.new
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
}
