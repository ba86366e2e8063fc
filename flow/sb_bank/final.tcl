# sb_bank final database

source flow/sb_bank/setup.tcl

read_platform_libs {SS TT FF}
read_db $build_dir/eco.odb
set_platform_rc

set block [ord::get_db_block]

# Fill every free site with plain fillers of each flavour in use
# Decap cells placed after routing can break M1 spacing to the wires, so
# none are used.
set fillers {}
foreach vt $platform_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the database and the DEF ahead of extraction, which drops the
# router's patches
save_stage final
write_def $build_dir/final.def

# Write the netlist without taps and fill
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build_dir/final.v

# Extract with the platform's rules
# The rules hold one corner, so the slow, typical and fast files carry the
# same resistance and capacitance, and the cells' corner comes from Liberty.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build_dir/final_$corner.spef.new
  file rename -force $build_dir/final_$corner.spef.new $build_dir/final_$corner.spef
}

# Time the functional mode with the extracted wires
read_spef -corner SS $build_dir/final_SS.spef
read_spef -corner TT $build_dir/final_TT.spef
read_spef -corner FF $build_dir/final_FF.spef
set ::clock_tree_built 1
read_sdc_strict $func_sdc
report_stage final
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} >> $build_dir/final.rpt

# Save a picture of the layout
if {[gui::enabled]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width 700 $build_dir/final.png
}
