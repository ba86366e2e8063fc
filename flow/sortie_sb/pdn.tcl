# Sortie-SB top power grid

set block [ord::get_db_block]
set die [$block getDieArea]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the bands above and below the bank row
# The halos match the floorplan's placement blockages around the banks.
set halo_x 1.0
set halo_y 0.81
set bank_bottom [$die yMax]
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sb_bank"} {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}

# Build the rails and the M5 straps of the centre, channels and bands
# M5 straps stop at the bank halos, so the pitch keeps at least one pair in
# the 10 um of every channel that rows can use, and short pairs in the bands
# under and over every bank. They run out to the die's edge, since a via to
# the rail on the core's edge needs M5 beyond it.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 0.6 -extend_to_boundary

# Lay a narrow M8 pair in each band
# Long M8 straps need 1 um between them. A pair is centred in the rows of
# each band, where it takes the short M5 straps under and over the banks. A
# strap's offset gives its centre, from the core's lower edge.
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set m8_spacing 1.0
set band_width 1.2
set band_step [expr {$band_width + $m8_spacing}]
set south_centre [expr {($core_bottom + [ord::dbu_to_microns $bank_bottom] - $halo_y) / 2}]
set north_centre [expr {([ord::dbu_to_microns $bank_top] + $halo_y + [ord::dbu_to_microns [$core yMax]]) / 2}]
set south_first [expr {$south_centre - $band_step / 2}]
set north_first [expr {$north_centre - $band_step / 2}]
add_pdn_stripe -grid top -layer M8 -width $band_width -spacing $m8_spacing \
  -pitch [format %.3f [expr {$north_first - $south_first}]] \
  -offset [format %.3f [expr {$south_first - $core_bottom}]]

# Lay the bank row's M8 straps as one set
# They carry the banks' current to the bump columns, so they are as wide as
# M8 allows, 2 um at the 1 um spacing of long straps, VSS and VDD
# alternating. The IR solver draws a bank's current from the middle of each
# M5 supply pin, so that height falls in the middle of the gap between a
# VSS strap below and a VDD strap above, 0.5 um from each.
# pdngen drops a strap that stands 2 um or less from one laid by another
# command, so the row keeps at least 3 um from the band straps.
set middle [expr {([ord::dbu_to_microns $bank_bottom] + [ord::dbu_to_microns $bank_top]) / 2}]
set row_width 2.0
set row_step [expr {$row_width + $m8_spacing}]
set clearance 3.0
set row_low [expr {$south_centre + $band_step / 2 + $band_width / 2 + $clearance + $row_width / 2}]
set row_high [expr {$north_centre - $band_step / 2 - $band_width / 2 - $clearance - $row_width / 2}]
set below [expr {int(($middle - $row_step / 2 - $row_low) / $row_step)}]
set above [expr {int(($row_high - $middle - $row_step / 2) / $row_step)}]
set row_nets {}
for {set k [expr {-$below - 1}]} {$k <= $above} {incr k} {
  lappend row_nets [expr {$k % 2 == 0 ? "VDD" : "VSS"}]
}
set row_first [expr {$middle - $row_step / 2 - $below * $row_step}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
add_pdn_stripe -grid top -layer M8 -width $row_width -spacing $m8_spacing \
  -pitch [format %.3f $core_height] -offset [format %.3f [expr {$row_first - $core_bottom}]] -nets $row_nets

# Read the M9 straps under and between the bump pads
# The bump script places the pads from the die's size, and the sign-off
# configuration's feed points come from the same script. The 6 straps
# under a column's 16 um pads are of the column's rail, and those between
# two columns alternate, so that every M8 strap meets its own rail on M9
# within 10 um along the banks.
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set m9_x {}
set m9_nets {}
foreach {x rail} [exec python3 scripts/bump_points.py --straps --die $die_width $die_height] {
  lappend m9_x $x
  lappend m9_nets $rail
}
set m9_step [expr {([lindex $m9_x end] - [lindex $m9_x 0]) / ([llength $m9_x] - 1)}]
set first_strap [lindex $m9_x 0]

# Lay the M9 straps as one set across the die
set m9_width 1.8
set core_left [ord::dbu_to_microns [$core xMin]]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [format %.3f [expr {$m9_step - $m9_width}]] \
  -pitch [format %.3f [expr {2 * [ord::dbu_to_microns [$die xMax]]}]] -number_of_straps 1 \
  -offset [format %.3f [expr {$first_strap - $core_left}]] -nets $m9_nets

# Stack vias down the grid
# Each stack from M5 to M8 is held to 8 cuts, so that its M6 and M7 pads stay
# under the deck's 640 nm width limit on straps of any width.
# Cut pitches keep the V7 and V8 arrays at the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M5 supply pins to M8
# The grid's halo is 110 nm short of the placement halo above and below, so
# the band straps on M5 reach and via down to the rails of the rows that face
# the banks.
set grid_halo_y [expr {$halo_y - 0.11}]
define_pdn_grid -name bank -macro -cells sb_bank -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $halo_x $grid_halo_y $halo_x $grid_halo_y]
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# Add two stacks beside pdngen's on the bank pins next to the mid-height
# A stack holds at most 8 cuts under the M6 and M7 pad limit, and the bank's
# M5 pin costs 3.9 ohm/um, so the solver's drop at a bank lies mostly in the
# pins and stacks next to the mid-height. The two straps of each rail
# nearest that height therefore take two more stacks on every bank pin,
# 0.68 um above and below pdngen's, each with pdngen's M6 fill. Their M7 to
# M8 via spans 0.64 um of the strap, where pdngen's spans all of it.
set dbu [$block getDbUnitsPerMicron]
set shift [expr {round(0.68 * $dbu)}]
set near {}
foreach k {-2 -1 0 1} {
  set centre [expr {$middle + ($k + 0.5) * $row_step}]
  lappend near [expr {round(($centre - $row_width / 2) * $dbu)}] [expr {round(($centre + $row_width / 2) * $dbu)}]
}
set bank_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sb_bank"} {
    lappend bank_spans [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set narrow_via NULL
set added 0
foreach net_name {VDD VSS} {
  # Collect each stack's vias and fill by place
  set places [dict create]
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getBottomLayer] getName] ni {M5 M6 M7}} continue
        lassign [$box getViaXY] x y
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      set inside 0
      foreach {low high} $near {
        if {$y > $low && $y < $high} { set inside 1 }
      }
      foreach {left right} $bank_spans {
        if {$inside && $x > $left && $x < $right} { dict lappend places "$x $y" [list $wire $box] }
      }
    }
  }

  # Copy each stack above and below itself
  dict for {place found} $places {
    lassign $place x y
    foreach entry $found {
      lassign $entry wire box
      foreach dy [list -$shift $shift] {
        if {![$box isVia]} {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $dy}] \
            [$box xMax] [expr {[$box yMax] + $dy}] DRCFILL
          continue
        }
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getTopLayer] getName] eq "M8"} {
          if {$narrow_via eq "NULL"} {
            set narrow_via [odb::dbVia_create $block via7_8_stack_beside]
            $narrow_via setViaGenerateRule [$via getViaGenerateRule]
            set params [$via getViaParams]
            $params setYTopEnclosure [expr {(round(0.64 * $dbu) - [$params getNumCutRows] * [$params getYCutSize] \
              - ([$params getNumCutRows] - 1) * [$params getYCutSpacing]) / 2}]
            $narrow_via setViaParams $params
          }
          set via $narrow_via
        }
        odb::dbSBox_create $wire $via $x [expr {$y + $dy}] STRIPE
      }
    }
    incr added 2
  }
}
puts "Added $added stacks beside the banks' mid-height"

# Find the straps that stop under the north pins
# The M5 pins there stand 144 nm apart, so the centre's straps of the rail
# on the core's upper edge stop 0.3 um short of it, and the top row would
# draw its current along that rail from 40 um away. Which net that rail is
# follows from the row count: with an even count it is VSS, with an odd
# one VDD, so the net is read from the rail's own wire.
set top_rail [$core yMax]
set rail_below [expr {$top_rail - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set rail_net ""
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M1" \
          && [$box yMin] < $top_rail && [$box yMax] > $top_rail} {
        set rail_net $net_name
      }
    }
  }
}
if {$rail_net eq ""} {
  error "no M1 rail on the core's upper edge"
}
set rail [$block findNet $rail_net]
set reaching {}
set stacks {}
foreach wire [$rail getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] >= $top_rail} { lappend reaching [$box xMin] [$box xMax] }
      continue
    }
    set via [$box getBlockVia]
    if {$via ne "NULL" && [string match VIA23* [$via getName]] && [lindex [$box getViaXY] 1] == $rail_below} {
      lappend stacks [lindex [$box getViaXY] 0] $via
    }
  }
}

# Join the top rail to the rail below under each of them
# A short M3 strap runs from the strap's via stack on the rail below to a
# copy of its M2 to M3 via on the top rail.
set rail_wire [lindex [$rail getSWires] 0]
set m3 [[ord::get_db_tech] findLayer M3]
set m3_half [expr {[$m3 getWidth] / 2}]
set feeds 0
foreach {x via} $stacks {
  set stopped 1
  foreach {left right} $reaching {
    if {$left < $x && $right > $x} { set stopped 0 }
  }
  if {!$stopped} continue
  odb::dbSBox_create $rail_wire $via $x $top_rail STRIPE
  odb::dbSBox_create $rail_wire $m3 [expr {$x - $m3_half}] $rail_below [expr {$x + $m3_half}] $top_rail STRIPE
  incr feeds
}
puts "Top row's $rail_net rail fed by $feeds M3 straps"
if {$feeds == 0} {
  error "the top row's $rail_net rail has no feed from the rail below"
}

# Check that each supply is in one piece
check_power_grid -net VDD
check_power_grid -net VSS
