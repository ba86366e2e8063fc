# sb_bank session setup

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl

set_thread_count $::env(THREADS)

set design sb_bank
set corner SS

# The flow's functional constraints: sign-off's, then the flow's own margins
set func_sdc $build_dir/sb_bank.flow.sdc
file mkdir $build_dir
set flow_sdc [open $func_sdc.[pid] w]
foreach part {constraints/sb_bank.func.sdc constraints/sb_bank.flow.sdc} {
  set handle [open $part]
  puts $flow_sdc "# $part"
  puts -nonewline $flow_sdc [read $handle]
  close $handle
}
close $flow_sdc
file rename -force $func_sdc.[pid] $func_sdc

# Give each signal port that meets logic a buffer of its own by its pin
# The top sees one buffer's pin at each port and nothing else. Clock ports
# are left to the clock stage, and ports under case analysis, which
# buffer_ports skips, get theirs here too.
proc buffer_lone_ports {cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk ring_clk}} {
      continue
    }
    set net [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

# Repair hold at every corner, then setup around the hold buffers
# Hold repair puts its delay cells at the endpoints, so on a lane input the
# cell also delays the slow bank-select path into the same register (an
# HB4 took 67 ps there at SS and left it 26 ps short). The hold buffers are
# held fixed while setup repair speeds up the rest of such paths, since it
# would otherwise size them back to plain buffers.
proc repair_hold_and_setup {hold_margin setup_margin} {
  repair_hold -hold_margin $hold_margin
  set hold_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend hold_buffers [$inst getName]
    }
  }
  set hold_cells [get_cells $hold_buffers]
  set_dont_touch $hold_cells
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
  unset_dont_touch $hold_cells
}
