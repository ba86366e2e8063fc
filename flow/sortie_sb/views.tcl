# sortie_sb abstract and timing views

source flow/sortie_sb/setup.tcl
source flow/lib/timing_model.tcl

# Read one corner alone, with the bank's view of that corner
# With several corners loaded, the fast model takes the slow corner's
# delays, so each corner has a session of its own.
set view_corner $::env(VIEW_CORNER)
read_platform_libs $view_corner [dict create $view_corner [list $bank_views/sb_bank_$view_corner.lib]]
read_db $build_dir/final.odb

# Read the functional constraints against the built tree, without drivers
# write_timing_model would count a port's driving cell into every arc, and
# the chip drives the pins itself, so the SDC's set_driving_cell does
# nothing in this session.
set ::clock_tree_built 1
proc ::set_driving_cell {args} {}
read_sdc $func_sdc
namespace import -force ::sta::set_driving_cell
set_propagated_clock [all_clocks]

# Take the wires from this corner's extraction, after the constraints
# Read before them, the SPEF leaves the SDC's load on each output under
# every load that the model steps through: a trial on the bank's final
# database gave its output arcs 10 fF more load than their tables state.
read_spef $build_dir/final_$view_corner.spef

# Write each view under a temporary name and rename it, so that a reader
# never sees half a file
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/sortie_sb.lef.new
  file rename -force $views_dir/sortie_sb.lef.new $views_dir/sortie_sb.lef
  puts "Wrote $views_dir/sortie_sb.lef"
}

# Write the timing model of this corner
set liberty $views_dir/sortie_sb_$view_corner.lib
write_ordered_timing_model $liberty sortie_sb_$view_corner sortie_sb
puts "Wrote $liberty"
