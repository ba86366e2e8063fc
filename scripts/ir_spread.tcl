# Top IR drop with spread bank current

source flow/lib/platform.tcl

# Set inputs and limits
set odb_file $::env(IR_ODB)
set out_dir $::env(IR_OUT)
set sources_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : ""}]
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/sb_bank/views"}]
set supply 0.7
set segment_um 1.0
file mkdir $out_dir

# Read bank power from the sign-off configuration
set toml [open signoff/sortie_sb.shared.toml]
regexp -line {^macro_mw\.sb_bank\s*=\s*([0-9.]+)} [read $toml] -> bank_mw
close $toml
puts "ir_spread: $bank_mw mW in each bank"

# Read the top's share of the drop from the locked limits
set limits [open signoff/sortie_sb.limits.toml]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $limits] -> limit_percent]} {
  error "no ir_drop_pct in signoff/sortie_sb.limits.toml"
}
close $limits
puts "ir_spread: limit $limit_percent% of the supply"

# Load design with TT power views
# The top's own cells draw the timer's power with default activity, because
# the workload's activity is made inside the sign-off command alone.
read_platform_libs TT [dict create TT [glob -nocomplain $bank_views/sb_bank_TT.lib]]
read_db $odb_file
read_sdc constraints/sortie_sb.func.sdc
set_platform_rc

# Collect bump feed points
if {$sources_file eq ""} {
  set die [[ord::get_db_block] getDieArea]
  set bump_text [exec python3 scripts/bump_points.py --die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
} else {
  set bump_text [exec cat $sources_file]
}
set rail ""
foreach line [split $bump_text \n] {
  regexp {^sources\.(\w+)} $line -> rail
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
    dict lappend bumps $rail "$x,$y"
  }
}
foreach net {VDD VSS} {
  puts "ir_spread: [llength [dict get $bumps $net]] feed points on $net"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set segment [expr {round($segment_um * $dbu)}]

# Write sink cells as wide as a bank supply pin
# They are read from LEF so that the timer knows them as cells without power views.
set bank_master [[ord::get_db] findMaster sb_bank]
set pin_box [lindex [[lindex [[$bank_master findMTerm VDD] getMPins] 0] getGeometry] 0]
set width [expr {double([$pin_box getDX]) / $dbu}]
set lef [open $out_dir/sinks.lef w]
puts $lef "VERSION 5.8 ;"
foreach {net_name use} {VDD POWER VSS GROUND} {
  puts $lef "MACRO sink_$net_name\n  CLASS BLOCK ;\n  SIZE $width BY $segment_um ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;"
  puts $lef "    PORT\n      LAYER [[$pin_box getTechLayer] getName] ;\n        RECT 0 0 $width $segment_um ;\n    END\n  END $net_name"
  puts $lef "END sink_$net_name\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef $out_dir/sinks.lef

# Replace bank supply pins with wires and sinks
# The solver would feed a bank's current into one node at the middle of each
# pin. So each pin becomes a wire of the top's grid, with an equal share of
# the bank's power spread evenly along its height in 1 um sinks, and the
# bank's own terminal leaves the net.
set banks {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set master [[ord::get_db] findMaster sink_$net_name]
  set sink_count 0

  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "sb_bank"} continue
    set banks [lsort -unique [concat $banks [$bank getName]]]
    set bank_terminal [$bank findITerm $net_name]
    set transform [$bank getTransform]
    set pins {}
    foreach pin [[$bank_terminal getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set low [odb::new_Point [$box xMin] [$box yMin]]
        set high [odb::new_Point [$box xMax] [$box yMax]]
        $transform apply $low
        $transform apply $high
        set rect [odb::new_Rect $low $high]
        lappend pins [list [$box getTechLayer] $rect]
      }
    }
    $bank_terminal disconnect

    set pin_index 0
    foreach pin $pins {
      lassign $pin layer rect
      odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
      set segments [expr {max(1, round(double([$rect dy]) / $segment))}]
      set step [expr {double([$rect dy] - $segment) / max(1, $segments - 1)}]
      set sink_watts [expr {$bank_mw * 1e-3 / [llength $pins] / $segments}]
      for {set k 0} {$k < $segments} {incr k} {
        set name spread_[$bank getName]_${net_name}_${pin_index}_$k
        set sink [odb::dbInst_create $block $master $name]
        $sink setLocation [$rect xMin] [expr {[$rect yMin] + round($k * $step)}]
        $sink setPlacementStatus FIRM
        [$sink findITerm $net_name] connect $net
        set_pdnsim_inst_power -inst $name -power $sink_watts
        incr sink_count
      }
      incr pin_index
    }
  }
  puts "ir_spread: $net_name bank pins split into $sink_count sinks of $segment_um um"
}

# Analyze each rail from the bump points
set failed 0
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  # Write feed points as squares of their 1.8 um pitch
  set vsrc [open $out_dir/$net_name.vsrc w]
  foreach point [dict get $bumps $net_name] {
    puts $vsrc "$point,1.8,$volts"
  }
  close $vsrc

  # Solve rail
  puts "ir_spread: solving $net_name"
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc -voltage_file $out_dir/$net_name.voltage.csv

  # Find worst terminal in the voltage map
  set csv [open $out_dir/$net_name.voltage.csv]
  gets $csv
  set worst -1.0
  set bank_worst [dict create]
  foreach bank $banks {
    dict set bank_worst $bank 0.0
  }
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] instance - - x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance at ($x, $y) um"
    }
    if {[regexp {^spread_(.+)_[A-Z]+_\d+_\d+$} $instance -> bank] && $drop > [dict get $bank_worst $bank]} {
      dict set bank_worst $bank $drop
    }
  }
  close $csv
  regsub {^spread_(.+)_[A-Z]+_(\d+)_\d+ at} $where {\1 supply pin \2 at} where
  dict for {bank drop} $bank_worst {
    puts [format "ir_spread: %s worst on %s pins %.2f mV" $net_name $bank [expr {$drop * 1e3}]]
  }

  # Judge against the limit
  set percent [expr {100.0 * $worst / $supply}]
  set summary [format "%s worst drop %.2f mV, %.2f%% of %.1f V, at %s" $net_name [expr {$worst * 1e3}] $percent $supply $where]
  if {$percent > $limit_percent} {
    puts "FAIL $summary, over $limit_percent%"
    set failed 1
  } else {
    puts "PASS $summary"
  }
}

exit $failed
