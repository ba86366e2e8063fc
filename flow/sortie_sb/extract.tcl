# sortie_sb parasitics of a routed stage

source flow/sortie_sb/setup.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb

# Extract with the platform's rules, which hold one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
