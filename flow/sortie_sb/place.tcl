# sortie_sb placement

source flow/sortie_sb/setup.tcl
open_stage floorplan

# Leave scan_en and test_mode free in the flow, so that repair buffers
# their nets and times the shift and bypass paths; sign-off holds them by
# case analysis in each mode
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]

# Place roughly, to find where the flops lie
global_placement -density 0.6 -overflow 0.3

# Find the top's own scan flops of a clock
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Thread flops from a net through SI and QN, and return the last QN net
proc thread_flops {net flops} {
  set block [ord::get_db_block]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
  }
  return $net
}

# Stitch the top's flops into chains 3 and 7
# Each bank's chain 3 holds its ring-domain flops and is far shorter than
# its three core chains, so the top's flops go there to even the lengths.
# Chain 3 leaves bank 3 through the top's ring flops and the western half of
# its core flops to scan_out[3]; chain 7 leaves bank 7 through the eastern
# half to scan_out[7]. Each chain so changes clock once at the top, and no
# bank's input is taken off the net that the RTL gives it: with the eastern
# flops ahead of bank 4, its scan_in[3] was fed by a flop, and equivalence
# failed on that pin in run r11.
# The core flops go branch by branch of the clock tree, as in the banks, so
# that few shift paths cross between gated and free branches.
set core_flops [lsort -integer -index 0 [lmap flop [scan_flops core_clk] {list [lindex [inst_centre $flop] 0] $flop}]]
set half [expr {[llength $core_flops] / 2}]
set west_flops [lmap item [lrange $core_flops 0 [expr {$half - 1}]] {lindex $item 1}]
set east_flops [lmap item [lrange $core_flops $half end] {lindex $item 1}]
set ring_flops [scan_flops ring_clk]

# Thread a list of flops between a bank's scan_out[3] and a top output port
# The bank's scan output net, which still bears the port's name, is renamed.
proc thread_to_port {bank port flops} {
  set block [ord::get_db_block]
  set bank_out [[$block findInst $bank] findITerm {scan_out[3]}]
  set out_port [$block findBTerm $port]
  $out_port disconnect
  [$bank_out getNet] rename ${bank}_scan_out_3
  $out_port connect [thread_flops [$bank_out getNet] $flops]
}
thread_to_port u_bank3 {scan_out[3]} [concat [serpentine $ring_flops 5.0] [branch_serpentine $west_flops 5.0]]
puts "chain 3: [expr {[llength $ring_flops] + [llength $west_flops]}] flops at the top"
thread_to_port u_bank7 {scan_out[7]} [branch_serpentine $east_flops 5.0]
puts "chain 7: [llength $east_flops] flops at the top"

# Give each constant load its own tie cell
# The outer banks' chain inputs and every bank's number are tied here.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}

# Buffer the ports
# Each port gets its own buffer beside its pin, so the far crossbar, the L2
# slices and the ring see one small load and the budgets start at the edge.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Give every lane bit its own height across the banks
# Each side broadcasts 666 lane wires over its four banks, and M6 is the
# only horizontal layer there. Left to the router they all run at the
# height of the lane registers, about 30 um of the 142 um bank, which
# overflows M6 many times over. So each bit gets a repeater at the
# centre's edge and one in each channel, all at the bit's own height, and
# the wire between them runs at that height and rises to each bank's pin
# on M7. The heights spread evenly over the channels' rows, outside the
# M6 pads of the via stacks from the M8 straps down to the M5 straps, which
# block M6 at every M5 strap along the strip.
set dbu [$block getDbUnitsPerMicron]

# List the repeater heights that keep a cell clear of the M6 pads of the supply stacks
# A height is the cell's lower edge, and the repeater's pins span nearly
# its whole row, so each pad blocks the row below it as well. The margin
# covers M6's wide-metal spacing and half a row, since legalizing moves a
# repeater to the nearest row. In run r15 three hops whose repeaters' output
# pins lay under the pads were routed round a bank and missed the slew limit.
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set row_height [$repeater getHeight]
set pad_margin [expr {100 + $row_height / 2}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      set via [$wire getBlockVia]
      if {"M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        lappend straps [list [expr {[$wire yMin] - $row_height - $pad_margin}] [expr {[$wire yMax] + $pad_margin}]]
      }
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]

# Return the height a fraction of the way through the free heights between two ends
proc free_height {straps low high fraction} {
  set free {}
  set start $low
  foreach strap $straps {
    lassign $strap bottom top
    if {$top <= $start || $bottom >= $high} {
      continue
    }
    if {$bottom > $start} {
      lappend free [list $start $bottom]
    }
    set start [expr {max($start, $top)}]
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  set total [tcl::mathop::+ {*}[lmap span $free {expr {[lindex $span 1] - [lindex $span 0]}}]]
  set left [expr {$fraction * $total}]
  foreach span $free {
    lassign $span bottom top
    if {$left <= $top - $bottom} {
      return [expr {round($bottom + $left)}]
    }
    set left [expr {$left - ($top - $bottom)}]
  }
  return [lindex $free end 1]
}

# Size the lane repeaters for the hop's wire
# Each hop carries about 33 fF of wire and pin. In run r13 a BUFx4f took 56
# to 68 ps a hop with 110 to 127 ps of slew, and a lane to bank 7 missed
# flat timing by 30 ps. A BUFx12f a hop brought that lane 90 ps earlier.
set lane_repeaters {}
foreach side {west east} group {{3 2 1 0} {4 5 6 7}} {
  set side_banks [lmap position $group {$block findInst u_bank$position}]

  # Find the centre's edge and the channels, inner to outer
  set inner_box [[lindex $side_banks 0] getBBox]
  # Keep the first stop's four columns inside the centre's rows, which start
  # 1 um from the bank with an end cap
  set stops [list [expr {$side eq "west" ? [$inner_box xMax] + 4 * $dbu : [$inner_box xMin] - 4 * $dbu}]]
  foreach inner [lrange $side_banks 0 2] outer [lrange $side_banks 1 3] {
    set inner_box [$inner getBBox]
    set outer_box [$outer getBBox]
    set gap_start [expr {min([$outer_box xMax], [$inner_box xMax])}]
    set gap_end [expr {max([$outer_box xMin], [$inner_box xMin])}]
    lappend stops [expr {($gap_start + $gap_end) / 2}]
  }
  set low [expr {[$inner_box yMin] + 3 * $dbu}]
  set high [expr {[$inner_box yMax] - 2 * $dbu}]

  # Order the lane pins from the stops outwards
  # Each stop stands in the channel on the centre's side of its bank, and
  # the pins lie along the bank's north edge, so a bit's last wire runs
  # across the bank from the stop to the pin and up from its height to the
  # edge. The pins nearest the stop take the lowest heights, so that the
  # long runs across the bank end with short rises. In run r16 the west
  # side took its heights in the east side's order, which gave the pins
  # furthest from the stops the lowest heights too: the hop to u_bank0's
  # lane1_mask[2] ran about 70 um across and 128 um up, took 80 ps of wire
  # with 243 ps of slew, and its lane missed its budget by 38.8 ps at SS.
  set pins {}
  foreach iterm [[lindex $side_banks 0] getITerms] {
    if {[string match lane* [[$iterm getMTerm] getName]]} {
      lappend pins [list [[$iterm getBBox] xCenter] [[$iterm getMTerm] getName]]
    }
  }
  set pins [lsort -integer -index 0 [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $pins]
  set count [llength $pins]

  # Chain each bit through its repeaters, one bank pin a stop
  # Repair keeps off the hop nets. It took each hop of about 80 um for a long
  # wire and strung two or three buffers on it, which legalizing scattered
  # up to 90 um from the lane, and one hop then took 317 ps at placement.
  # Neighbouring bits stand about 0.2 um apart, under a row's height, so the
  # repeaters take four columns 1.2 um apart at each stop. Stacked in one
  # column, the fixed BUFx12f cells overlapped and global placement
  # diverged (GPL-0305).
  set row_base [[lindex [$block getRows] 0] getOrigin]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set index 0
  foreach item $pins {
    set pin [lindex $item 1]
    set y [free_height $straps $low $high [expr {($index + 0.5) / $count}]]
    set y [expr {[lindex $row_base 1] + round(double($y - [lindex $row_base 1]) / $row_height) * $row_height}]
    set column [expr {round((($index % 4) - 1.5) * 1.2 * $dbu)}]
    set net [[[lindex $side_banks 0] findITerm $pin] getNet]
    foreach bank $side_banks {
      [$bank findITerm $pin] disconnect
    }
    set hop 0
    set hop_nets {}
    foreach x $stops bank $side_banks {
      set buffer [odb::dbInst_create $block $repeater lane_${side}_${index}_$hop]
      set left [expr {$x + $column - [$repeater getWidth] / 2}]
      set left [expr {[lindex $row_base 0] + round(double($left - [lindex $row_base 0]) / $site_width) * $site_width}]
      $buffer setOrient [dict get $row_orient $y]
      $buffer setLocation $left $y
      $buffer setPlacementStatus FIRM
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block lane_${side}_${index}_${hop}_out]
      [$buffer findITerm Y] connect $net
      [$bank findITerm $pin] connect $net
      lappend hop_nets $net
      lappend lane_repeaters $buffer
      incr hop
    }
    foreach hop_net $hop_nets {
      $hop_net setDoNotTouch 1
    }
    incr index
  }
  puts "$side lanes: $count bits from [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um"
}
global_connect

# Place for timing
# The banks and their halos are blocked, so the top's cells go to the
# centre, the bands and the channels. The lane repeaters stay put, so that
# the lane registers gather at the centre's edges. They stay fixed in every
# later legalization too, on rows and sites, since in run r15 legalizing
# moved 57 of those at the centre's edges back under the supply pads.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance, fanout and long wires
# The lanes to the outer banks are about 300 um long, and their repeaters
# land in the north band and the channels between banks.
repair_design
estimate_parasitics -placement

# Give the hop nets back to repair
# Routing's repair must reach a hop that the global router sends round a
# bank through a band.
foreach buffer $lane_repeaters {
  [[$buffer findITerm Y] getNet] setDoNotTouch 0
}

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place

# Report the paths that the floorplan decides
# The lanes run to the outer banks, and the response and count-zero chains
# cross three banks before the centre registers them. Bank paths are timed
# by the bank's Liberty view, so these stay empty until it exists.
set groups {
  "lanes to bank 0" -to u_bank0/lane*
  "lanes to bank 7" -to u_bank7/lane*
  "west response chain" -through u_bank3/rsp_out*
  "east response chain" -through u_bank4/rsp_out*
  "west zero chain" -through u_bank3/zero_out*
  "east zero chain" -through u_bank4/zero_out*
}
foreach {label option pins} $groups {
  set file [open $build_dir/place.rpt a]
  puts $file "\n$label"
  close $file
  if {[llength [get_lib_cells -quiet */sb_bank]]} {
    report_checks -path_delay max $option [get_pins $pins] -fields {fanout capacitance slew} -digits 1 >> $build_dir/place.rpt
  }
}
