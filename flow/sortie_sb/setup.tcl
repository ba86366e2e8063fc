# sortie_sb session setup

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

set_thread_count $::env(THREADS)

set design sortie_sb
set corner SS
set func_sdc constraints/sortie_sb.func.sdc

# Bank views as the bank flow writes them
# Until the bank has a Liberty view its paths are not timed, and the
# lanes, chains and drain ports end at its pins.
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/sb_bank/views"}]
set bank_lef $bank_views/sb_bank.lef
set bank_libs [glob -nocomplain $bank_views/sb_bank_${corner}.lib]

# Open the netlist with every view
proc open_netlist {} {
  global build_dir design corner bank_lef bank_libs func_sdc
  read_platform_lefs [list $bank_lef]
  read_platform_libs $corner [dict create $corner $bank_libs]
  read_verilog $build_dir/synth.v
  link_design $design
  read_sdc $func_sdc
  set_platform_dont_use
}

# Open the previous stage's database at one corner or several
# The first corner named is the one that the stage's figures are quoted at.
# A stage that reads extracted wires leaves the constraints until after
# them, so that the register nearest the mean clock arrival is picked on
# those wires, as sign-off picks it.
proc open_stage {stage {corners SS} {constraints 1}} {
  global build_dir bank_views func_sdc
  set views [dict create]
  foreach corner $corners {
    dict set views $corner [glob -nocomplain $bank_views/sb_bank_${corner}.lib]
  }
  read_platform_libs $corners $views
  read_db $build_dir/$stage.odb
  set_platform_rc
  if {$constraints} {
    read_sdc $func_sdc
  }
  set_platform_dont_use
}
