# Bank budgets in the eight placed contexts

source $::env(BUDGET_FILE)
set budget_out [open $out_dir/budgets.txt w]
puts $budget_out "session $mode $corner"

# Leave the reset ports out of the budgets
# The bank's constraints time its reset pins only to their synchronizers,
# never as budgeted data, yet in shift mode the test bypass carries the
# top's reset inputs on to the valid outputs.
set_false_path -from [get_ports {core_rst_n ring_rst_n}]
sta::find_requireds

# Find the clock entry that binds in this mode, the first that matches
proc clock_budget {clock} {
  global budget_clocks budget_source mode
  foreach entry $budget_clocks {
    if {$mode in [dict get $entry modes] && [string match [dict get $entry name] $clock]} {
      return $entry
    }
  }
  error "$budget_source has no clock entry for $clock in mode $mode"
}

# Find a port's budget on one side
# The bank's constraints must meet every entry that matches, "*" and the
# named ones that tighten it, so the earliest minimum and the latest
# maximum among them bind. The group is the first named entry.
proc port_budget {port side} {
  global budget_ports mode
  set budget {}
  foreach entry $budget_ports {
    if {$mode ni [dict get $entry modes] || [dict get $entry $side] eq ""} {
      continue
    }
    set names [dict get $entry names]
    set matched 0
    foreach pattern $names {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    lassign [dict get $entry $side] low high
    if {$budget eq ""} {
      set budget [list [join $names ,] $low $high]
      continue
    }
    lassign $budget group old_low old_high
    if {$group eq "*"} {
      set group [join $names ,]
    }
    set budget [list $group [expr {min($low, $old_low)}] [expr {max($high, $old_high)}]]
  }
  return $budget
}

# Keep the worse of two clocked paths for a side
# Each is {clock arrival required} in ps: the later arrival and the earlier
# required time for max, the earlier arrival and the later required time
# for min.
proc worse_path {worst found side} {
  if {$worst eq ""} {
    return $found
  }
  lassign $worst clock arrival required
  lassign $found new_clock new_arrival new_required
  if {$side eq "max"} {
    return [list [expr {$new_arrival > $arrival ? $new_clock : $clock}] [expr {max($arrival, $new_arrival)}] \
      [expr {min($required, $new_required)}]]
  }
  return [list [expr {$new_arrival < $arrival ? $new_clock : $clock}] [expr {min($arrival, $new_arrival)}] \
    [expr {max($required, $new_required)}]]
}

# Read the worst clocked path at some leaf pins
# An empty list means that no clock reaches them.
proc worst_path {pins side} {
  set worst {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock]} {
          continue
        }
        if {[sta::find_clock $clock] eq "NULL"} {
          continue
        }
        set found [list $clock [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$path required]]]
        set worst [worse_path $worst $found $side]
      }
      $paths finish
    }
  }
  return $worst
}

# Split the leaf pins that a bank pin reaches into inside and outside
proc boundary_pins {bank_pin prefix} {
  set pins [dict create inside_loads {} inside_drivers {} outside_loads {} outside_drivers {}]
  set connected [$bank_pin connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_leaf] && ![$pin is_top_level_port]} {
      continue
    }
    set where [expr {[string first $prefix [get_full_name $pin]] == 0 ? "inside" : "outside"}]
    if {[$pin is_driver]} {
      dict lappend pins ${where}_drivers $pin
    }
    if {[$pin is_load]} {
      dict lappend pins ${where}_loads $pin
    }
  }
  $connected finish
  return $pins
}

# Find whether the worst path through a bank pin ends at a set_max_delay
# One answer serves every bit of a bus.
set max_delay_bounds [dict create]
proc bounded_by_max_delay {bank_pin port} {
  global max_delay_bounds
  set key [regsub {\[\d+\]$} [get_full_name $bank_pin] {}]
  if {![dict exists $max_delay_bounds $key]} {
    set bounded 0
    foreach path_end [find_timing_paths -through $bank_pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {[$path_end is_path_delay]} {
        set bounded 1
      }
    }
    dict set max_delay_bounds $key $bounded
  }
  return [dict get $max_delay_bounds $key]
}

# Measure the clock arrivals at each bank's registers
set register_latency [dict create]
foreach clock_pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  set name [get_full_name $clock_pin]
  if {![regexp {^(u_bank\d)/} $name -> bank]} {
    continue
  }
  set vertex [lindex [$clock_pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend register_latency $bank,$clock,$name [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
}
# Average the early and the late arrivals apart
# The constraints count a port's delay from the reference pin's late
# arrival on max paths and from its early arrival on min paths, so late
# margins count from the late mean and early margins from the early mean.
set early_arrivals [dict create]
set late_arrivals [dict create]
dict for {key times} $register_latency {
  lassign [split $key ,] bank clock
  dict lappend early_arrivals $bank,$clock [tcl::mathfunc::min {*}$times]
  dict lappend late_arrivals $bank,$clock [tcl::mathfunc::max {*}$times]
}
set reference [dict create]
set early_reference [dict create]
dict for {key values} $late_arrivals {
  lassign [split $key ,] bank clock
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set reference $key $mean
  set early_values [dict get $early_arrivals $key]
  set early_mean [expr {[tcl::mathop::+ {*}$early_values] / [llength $early_values]}]
  dict set early_reference $key $early_mean

  # Read the clock at the bank's pin, at the first cells inside
  set pin_times {}
  foreach load [dict get [boundary_pins [get_pins $bank/$clock] $bank/] inside_loads] {
    set vertex [lindex [$load vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock prop\)} [$path tag]]} {
          lappend pin_times [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  set pin [expr {[llength $pin_times] ? ([tcl::mathfunc::min {*}$pin_times] + [tcl::mathfunc::max {*}$pin_times]) / 2.0 : 0.0}]
  puts $budget_out [format "reference %s %s late %.1f ps early %.1f ps pin %.1f ps" $bank $clock $mean $early_mean $pin]
  puts [format "budgets %s: %s %s at the pin %.1f ps, at the registers %.1f ps late and %.1f ps early on average over %d" \
    $session $bank $clock $pin $mean $early_mean [llength $values]]
}
progress "measured the mean clock arrival at every bank's registers"

# Judge every port of every bank
# Inputs count at the bank's own loads and outputs at its own drivers, the
# side of the boundary that leaves the smaller margin, except the earliest
# input and the output hold requirement, which count outside the bank.
set misses 0
set margins {}
set skipped [dict create]
foreach bank $banks {
  set bank_name [get_full_name $bank]
  set prefix $bank_name/
  foreach bank_pin [get_pins $prefix*] {
    set port [string range [get_full_name $bank_pin] [string length $prefix] end]
    set direction [get_property $bank_pin direction]
    if {$port in {core_clk ring_clk}} {
      continue
    }
    set side [expr {$direction eq "input" ? "input" : "output"}]
    set budget [port_budget $port $side]
    if {$budget eq ""} {
      dict lappend skipped "no budget in $mode" $bank_name/$port
      continue
    }
    lassign $budget group low high
    set pins [boundary_pins $bank_pin $prefix]

    if {$side eq "input"} {
      set late [worst_path [dict get $pins inside_loads] max]
      set early [worst_path [dict get $pins outside_drivers] min]
      if {$late eq "" || $early eq ""} {
        dict lappend skipped "constant or unclocked" $bank_name/$port
        continue
      }
      lassign $late clock arrival required
      if {$required > 1e20 || $required < -1e20} {
        dict lappend skipped "reaches no timed check" $bank_name/$port
        continue
      }
      set ref [dict get $reference $bank_name,$clock]

      # Chain inputs pass combinationally to the output of the same bit
      # Their arrival grows by one crossing at each bank, so the latest
      # arrival is held to the output's required time less the time that
      # the bank was signed off to take between the two pins.
      if {[regexp {^(rsp|zero|hold)_in(.*)$} $port -> chain rest]} {
        set output_port ${chain}_out$rest
        set output_budget [port_budget $output_port output]
        set output_pins [boundary_pins [get_pins $prefix$output_port] $prefix]
        set output_late [worst_path [dict get $output_pins inside_drivers] max]
        if {$output_budget eq "" || $output_late eq ""} {
          dict lappend skipped "chain output untimed" $bank_name/$port
          continue
        }
        set clock_entry [clock_budget $clock]
        set crossing [expr {[dict get $clock_entry period] - [dict get $clock_entry setup] - $high - [lindex $output_budget 2]}]
        set late_margin [expr {[lindex $output_late 2] - $arrival - $crossing}]
        set late_side through
      } else {
        set late_margin [expr {$ref + $high - $arrival}]
        set late_side late
      }
      lassign $early clock arrival required
      set early_margin [expr {$arrival - [dict get $early_reference $bank_name,$clock] - $low}]
    } else {
      set late [worst_path [dict get $pins inside_drivers] max]
      set early [worst_path [dict get $pins outside_loads] min]
      if {$late eq "" || $early eq ""} {
        dict lappend skipped "constant or unclocked" $bank_name/$port
        continue
      }
      lassign $late clock arrival required
      if {$required > 1e20 || $required < -1e20} {
        dict lappend skipped "reaches no timed check" $bank_name/$port
        continue
      }
      set clock_entry [clock_budget $clock]
      set ref [dict get $reference $bank_name,$clock]
      set late_margin [expr {$required - ($ref + [dict get $clock_entry period] - [dict get $clock_entry setup] - $high)}]
      set late_side late
      lassign $early clock arrival required
      set clock_entry [clock_budget $clock]
      set ref [dict get $early_reference $bank_name,$clock]
      set early_margin [expr {$ref + [dict get $clock_entry hold] - $low - $required}]
    }

    lappend margins [list $bank_name $group $late_side $late_margin $early_margin $port $bank_pin]
  }
  progress "measured the ports of $bank_name"
}

# Write the margins
# A late miss where the top bounds the path by set_max_delay rather than by
# a clock, as it does the scan ports in the functional mode, is left out,
# since no clock budget applies there. The search for it clears the
# required times, so it runs once every margin is read.
foreach margin $margins {
  lassign $margin bank_name group late_side late_margin early_margin port bank_pin
  if {$late_margin < 0 && [bounded_by_max_delay $bank_pin $port]} {
    dict lappend skipped "bounded by set_max_delay" $bank_name/$port
    continue
  }
  puts $budget_out [format "margin %s %s %s %.1f ps %s" $bank_name $group $late_side $late_margin $port]
  puts $budget_out [format "margin %s %s early %.1f ps %s" $bank_name $group $early_margin $port]
  if {$late_margin < 0 || $early_margin < 0} {
    incr misses
  }
}

# List what was not judged, with the reason, by port and bank
dict for {reason ports} $skipped {
  set groups [dict create]
  foreach name $ports {
    regexp {^(u_bank\d)/([^\[]+)} $name -> bank base
    dict set groups $base $bank [expr {[dict exists $groups $base $bank] ? [dict get $groups $base $bank] + 1 : 1}]
  }
  dict for {base banks} $groups {
    set bits [lsort -unique [dict values $banks]]
    puts $budget_out "skipped $reason: $base ([join $bits /] bits) in [join [lsort [dict keys $banks]] { }]"
  }
  puts "budgets $session: [llength $ports] ports not judged, $reason"
}

set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
puts $budget_out "verdict $verdict"
close $budget_out
progress "budgets $verdict, $misses ports miss their budget"
