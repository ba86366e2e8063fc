# sb_bank watermark ECO

source flow/sb_bank/setup.tcl
source flow/lib/top_eco.tcl

read_platform_libs {SS TT FF}
read_db $::env(START_DB)
set_platform_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the watermark bits of the ring side's CONTROL register
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_ring_node\.control_ring\[([0-5])\]} [string map {\\ {}} [$inst getName]] -> bit]} {
    dict set flops $bit $inst
  }
}
if {[dict size $flops] != 6} {
  error "found [dict size $flops] of the 6 watermark flops of u_ring_node.control_ring"
}

# List the nets that carry one ring data bit, from the port through its buffers
proc port_nets {bit} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "ring_in_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "no port ring_in_data\[$bit\]"
  }
  set nets [list [$bterm getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Find the pin by which a bit's ring data enters its flop's next state
# The search walks back from D through logic and stops at flops and ports.
proc data_pins {flop bit} {
  set carried [port_nets $bit]
  set found {}
  set seen {}
  set nets [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst in $seen || [regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend seen $inst
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          if {[$input getNet] in $carried} {
            lappend found $input
          } else {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set data [dict create]
foreach bit {0 1 2 3 4 5} {
  set pins [data_pins [dict get $flops $bit] $bit]
  if {[llength $pins] != 1} {
    error "ring_in_data\[$bit\] enters the next state of [[dict get $flops $bit] getName] at [llength $pins] pins"
  }
  set pin [lindex $pins 0]
  dict set data $bit $pin
  puts "Bit $bit: ring_in_data\[$bit\] enters at [[$pin getInst] getName]/[[$pin getMTerm] getName] on [[$pin getNet] getName]"
}

# Take the fill out, as the final stage fills again
remove_fillers
note_netlist
global_route -start_incremental

# Add a cell beside a load and connect its pins
proc add_cell {name master connections near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not add $name of $master"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}[[$near getInst] getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "could not add net $name"
  }
  return $net
}

# Decide saturation from the written bits
# A written value above 25 (011001) has bit 5 set, or bits 4 and 3 set
# with bit 2 or bit 1 set.
set data_net [dict create]
foreach bit {0 1 2 3 4 5} {
  dict set data_net $bit [[dict get $data $bit] getNet]
}
set high [new_net watermark_high]
set saturate [new_net watermark_saturate]
set saturate_n [new_net watermark_saturate_n]
set added {}
lappend added [add_cell eco_watermark_high OA211x2_ASAP7_75t_L [list \
  A1 [dict get $data_net 1] A2 [dict get $data_net 2] B [dict get $data_net 3] C [dict get $data_net 4] Y $high] \
  [dict get $data 4]]
lappend added [add_cell eco_watermark_saturate OR2x2_ASAP7_75t_L [list A $high B [dict get $data_net 5] Y $saturate] \
  [dict get $data 5]]
lappend added [add_cell eco_watermark_saturate_n INVx1_ASAP7_75t_L [list A $saturate Y $saturate_n] \
  [dict get $data 2]]

# Make each written bit that of 25 while saturated
# Bits 0, 3 and 4 are set, bits 1 and 2 are cleared, and bit 5, which 25
# and the reset value 15 both clear, is tied low.
foreach {bit master other} {0 OR2x2_ASAP7_75t_L saturate 1 AND2x2_ASAP7_75t_L saturate_n 2 AND2x2_ASAP7_75t_L saturate_n
                            3 OR2x2_ASAP7_75t_L saturate 4 OR2x2_ASAP7_75t_L saturate} {
  set pin [dict get $data $bit]
  set written [new_net watermark_written$bit]
  lappend added [add_cell eco_watermark_bit$bit $master [list A [dict get $data_net $bit] B [set $other] Y $written] $pin]
  $pin disconnect
  $pin connect $written
}
set pin [dict get $data 5]
set written [new_net watermark_written5]
lappend added [add_cell eco_watermark_bit5 TIELOx1_ASAP7_75t_L [list L $written] $pin]
$pin disconnect
$pin connect $written
puts "Added [llength $added] cells: [lmap inst $added {$inst getName}]"

# Place the new cells in free sites, every other cell locked
legalize_new
check_placement -verbose

# Report where the new cells went
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "Placed %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Unroute every net whose pins changed, so that it gets new guides
set changed [lmap net [changed_nets] {$net getName}]
puts "[llength $changed] nets changed: $changed"
unroute_changed_nets
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
global_connect

# Save the globally routed edits for the detailed route
save_stage eco_global
