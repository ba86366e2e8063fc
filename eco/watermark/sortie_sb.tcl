# sortie_sb database with the watermark ECO's bank

# Read the kit's and the edited bank's abstracts
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $::env(BANK_LEF)

# Read release 1.0's routed top and write it as the ECO's
read_def $::env(TOP_DEF)
write_db $::env(BUILD_DIR)/final.odb
