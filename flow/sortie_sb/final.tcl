# sortie_sb fill, extraction and outputs

source flow/sortie_sb/setup.tcl
open_stage eco_hold {SS FF}
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]

# Fill every row, with the flavour of each gap's neighbours
# Decaps are left out, since after routing they can break spacing to wires.
set fillers [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database and layout before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def

# Write the netlist without taps and fill
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build_dir/final.v

# Extract once and write a SPEF for each corner
# The kit has one set of extraction rules, so the three files are alike.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF TT} {
  write_spef $build_dir/final_$corner.spef
}

# Save a picture of the layout
if {[gui::enabled]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width 1600 $build_dir/final.png
}
