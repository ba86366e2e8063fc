# sb_bank floorplan

source flow/sb_bank/setup.tcl

read_platform_lefs
read_platform_libs $corner
read_verilog $build_dir/synth.v
link_design $design
read_sdc_strict $func_sdc
set_platform_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Replace each flop by its scan twin
# A synchronizer's first stage stays a plain flop, so that it takes nothing
# but the foreign signal. SI is stitched by location after placement.
puts "Scan flops: [swap_scan_flops scan_en *first_stage*]"

# Size the core for 54% utilization of cells and macros, at the plan's aspect
# Taps, port buffers and timing repair add about 18%
# to the cell area once placed (3,449 um2 after synthesis and the scan
# swap, 4,078 um2 with taps placed in run r17), so the placed design lands
# on the target.
set areas [instance_areas]
set growth 1.18
set logic_area [expr {$growth * [dict get $areas cells] + [dict get $areas macros]}]
set core_target [expr {$logic_area / 0.54}]
set aspect [expr {135.0 / 66.0}]
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * round(sqrt($core_target / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_target / $core_width / $row_height)}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  [dict get $areas cells] [dict get $areas macros] $core_width $core_height]

# Draw the die around the core
# The core starts on the M1 and M2 track grids. The top places banks 4 to 7
# with MY, which moves a pin at x to W - x, where W is the die width. The
# platform's tracks of a vertical layer lie at o + p k from the die's edge,
# so that layer's pins stay on track under MY only if W equals 2o modulo p.
# For M3 (o = 9 nm, p = 36 nm) that is W = 18 modulo 36 nm, and for M5
# (o = 12 nm, p = 48 nm) it is W = 24 modulo 48 nm. The two differ modulo
# 12 nm, so no width serves both, and the north and south pins use M5 alone.
# The die width is 24 nm past a multiple of 96 nm, which meets the M5 rule
# and also puts the edge's centre W / 2 on an M5 track, for the clock pins
# and the pairs placed about it. MY keeps the height of the west and east
# pins (M2 and M4), so those stay on track when the top places every bank
# on a 48 nm grid across (the M5 pitch) and a 2,160 nm grid up (the least
# common multiple of the 48 nm M4 pitch and the 270 nm period of M2 tracks).
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_width [expr {0.024 + 0.096 * ceil(($die_width - 0.024) / 0.096 - 1e-9)}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Route signals on M2 to M5 only
set_routing_layers -signal M2-M5 -clock M2-M5

# Place the register files in a row above the south edge
# Pairs face each other across a shared pin channel (MY then R0), and the
# fifth faces east into open core. Read data leaves the pins' lower part
# downward to the response register and drain skid; write pins face the
# logic above. Backs of neighbouring pairs stand one halo apart.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}

# Sort by name, which puts the four data macros in byte order and the mask macro last
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 5} {
  error "expected 5 register files, found [llength $macros]"
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set halo 1.0

# Share the free width among the three pin channels
# Each pair channel serves two macros and the fifth macro's channel one,
# with half of its bits in use, so they take 38%, 38% and 24%.
set free [expr {$core_width - 5 * $macro_width - 5 * $halo}]
set pair_channel [expr {0.38 * $free}]
set gaps [list $halo $pair_channel [expr {2 * $halo}] $pair_channel [expr {2 * $halo}]]
set orients {MY R0 MY R0 MY}

# Stand the row about 8 um up, on the nearest row whose M4 tracks run
# through the pins' centres
# The pins are 24 nm squares starting at multiples of 48 nm from the
# macro's origin, and M4 tracks lie at 0.012 + 0.048 k from the die's, so
# the origin must sit on a multiple of 48 nm. A row 12 nm off put every
# track on the pins' lower edges, and detailed routing stalled at about
# 4,600 markers at the pins (M4 rect-only, spacing and end-of-line).
set nearest [expr {int(round(8.0 / $row_height))}]
for {set step 0} {$step < 8} {incr step} {
  set row [expr {$nearest - $step}]
  set offset [expr {fmod($margin + $row * $row_height, 0.048)}]
  if {min($offset, 0.048 - $offset) < 1e-6} {
    break
  }
  set row [expr {$nearest + $step}]
  set offset [expr {fmod($margin + $row * $row_height, 0.048)}]
  if {min($offset, 0.048 - $offset) < 1e-6} {
    break
  }
}
set macro_y [expr {$margin + $row * $row_height}]
set pin_box [[[[lindex $macros 0] getMaster] findMTerm wclk] getBBox]
set pin_width [expr {double([$pin_box dx]) / $dbu}]
set m5_tracks [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]
set x $margin
foreach inst $macros gap $gaps orient $orients {
  set x [expr {$x + $gap}]
  set x [expr {$margin + $site_width * ceil(($x - $margin) / $site_width - 1e-9)}]

  # Step east until no M5 track crosses the pin edge
  # With a track over the pins, the router reached each pin by a via up,
  # all onto that one track, and found no way on from there (DRT-0255).
  # The macros whose pins fall between two tracks routed clean.
  while 1 {
    set pin_left [expr {$orient eq "MY" ? $x + $macro_width - $pin_width : $x}]
    set crossed 0
    foreach track $m5_tracks {
      if {$track >= round($pin_left * $dbu) && $track <= round(($pin_left + $pin_width) * $dbu)} {
        set crossed 1
      }
    }
    if {!$crossed} {
      break
    }
    set x [expr {$x + $site_width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient -exact
  odb::dbBox_create $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
    [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $macro_y $orient]
  set x [expr {$x + $macro_width}]
}
set macro_top [expr {$macro_y + double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]

set centre [expr {$die_width / 2}]
set corner_gap 1.0

# North: lanes and the core clock
# Data and mask bytes lie over the macro pairs that store them, each bit
# of lane 0 beside the same bit of lane 1; the rest of the lanes, the core
# clock at the centre and the core reset go between them.
set west_lanes {}
set east_lanes {}
for {set byte 0} {$byte < 32} {incr byte} {
  set bytes {}
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend bytes lane0_data\[$bit\] lane1_data\[$bit\]
  }
  lappend bytes lane0_mask\[$byte\] lane1_mask\[$byte\]
  if {$byte < 16} {
    lappend west_lanes {*}$bytes
  } else {
    lappend east_lanes {*}$bytes
  }
}
set lane_control [ports {lane0_valid lane1_valid lane0_kind* lane1_kind* lane0_bank* lane1_bank*
  lane0_sector* lane1_sector* lane0_source* lane1_source* lane0_scope* lane1_scope* lane0_tag* lane1_tag*}]
set half [expr {[llength $lane_control] / 2}]
set lane_span [expr {($die_width - 2 * $corner_gap) / (576.0 + [llength $lane_control] + 4)}]
set west_end [expr {$corner_gap + 288 * $lane_span}]
set east_start [expr {$die_width - $corner_gap - 288 * $lane_span}]
place_edge_pins north $west_lanes M5 $corner_gap $west_end
place_edge_pins north [concat [lrange $lane_control 0 [expr {$half - 1}]] core_rst_n] M5 \
  $west_end [expr {$centre - $lane_span}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary
place_edge_pins north [lrange $lane_control $half end] M5 [expr {$centre + $lane_span}] $east_start
place_edge_pins north $east_lanes M5 $east_start [expr {$die_width - $corner_gap}]

# West and east: the chains, in windows above the macro row
# Each chain input and its output stand at the same height, so a chain runs
# straight across the partition and on into the next one.
set window_bottom [expr {$macro_top + $halo + 2.0}]
set window_top [expr {$die_height - $corner_gap}]
set chain {}
foreach {name width} {hold 8 zero 48} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend chain [list ${name}_in\[$bit\] ${name}_out\[$bit\]]
  }
}
lappend chain {rsp_in0_valid rsp_out0_valid} {rsp_in1_valid rsp_out1_valid}
foreach field {mask data} width {32 256} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend chain [list rsp_in0_$field\[$bit\] rsp_out0_$field\[$bit\]]
    lappend chain [list rsp_in1_$field\[$bit\] rsp_out1_$field\[$bit\]]
  }
}
set chain_inputs {}
set chain_outputs {}
foreach pair $chain {
  lappend chain_inputs [lindex $pair 0]
  lappend chain_outputs [lindex $pair 1]
}
place_edge_pins west $chain_inputs {M4 M2} $window_top $window_bottom
place_edge_pins east $chain_outputs {M4 M2} $window_top $window_bottom

# South: ring and scan pairs about the centre, the drain port either side
# Each ring and scan input has its output at the mirrored place, so a bank
# placed with MY keeps every pin of the pair where the other one was.
set pairs {}
foreach field {valid write} {
  lappend pairs [list ring_in_$field ring_out_$field]
}
foreach field {node addr data} width {4 8 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pairs [list ring_in_$field\[$bit\] ring_out_$field\[$bit\]]
  }
}
for {set chain_index 0} {$chain_index < 4} {incr chain_index} {
  lappend pairs [list scan_in\[$chain_index\] scan_out\[$chain_index\]]
}
lappend pairs {scan_en test_mode}
set pair_pitch 0.096
place_pin -pin_name ring_clk -layer M5 -location [list $centre 0] -force_to_die_boundary
set offset $pair_pitch
foreach pair $pairs {
  place_pin_pair south {*}$pair M5 $offset
  set offset [expr {$offset + $pair_pitch}]
}
set pair_edge [expr {$offset + 0.5}]

set drain_west {}
set drain_east {}
for {set byte 0} {$byte < 32} {incr byte} {
  set bytes {}
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend bytes drain_data\[$bit\]
  }
  lappend bytes drain_mask\[$byte\]
  if {$byte < 16} {
    lappend drain_west {*}$bytes
  } else {
    lappend drain_east {*}$bytes
  }
}
set drain_control [ports {drain_valid drain_ready drain_addr* ring_rst_n bank_id*}]
set half [expr {[llength $drain_control] / 2}]
place_edge_pins south [concat $drain_west [lrange $drain_control 0 [expr {$half - 1}]]] M5 \
  $corner_gap [expr {$centre - $pair_edge}]
place_edge_pins south [concat [lrange $drain_control $half end] $drain_east] M5 \
  [expr {$centre + $pair_edge}] [expr {$die_width - $corner_gap}]

# Check that every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 20]"
}

# Insert taps and end caps by the platform's rules
# The platform's script reads its cell and the rows' keep-out around macros
# from the environment, which the halo above sets.
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
source $platform_dir/openRoad/tapcell.tcl

save_stage floorplan
report_stage floorplan
