# Bank budget procedures

# Give each bank lane input's setup check the latest arrival that its budget allows
# A lane must reach a bank's pin within 550 ps of the bank's late mean
# register arrival, while the view's setup check at a lane pin asks only
# what the bank's own path behind that pin needs. In run r18 the view gave
# lane0_mask[29] of u_bank7 190.8 ps of setup slack at SS, where its budget
# kept 1.3 ps. Each lane pin's check is set so that its required time is
# the late clock arrival at the bank's pin, plus the bank's mean register
# latency with the 5% late derate, plus 550 ps. Timing counts the check
# from the early arrival at the pin and takes the 30 ps setup uncertainty
# off it, so both are given back. The credit for the path's common clock
# that timing adds stays, which keeps the check a few ps tighter than the
# budget (2.9 ps on that lane).
# insertions: dict of clock, corner and the bank's mean register latency (ps)
proc assign_bank_lane_setups {insertions} {
  set period 1000.0
  set uncertainty 30.0
  set budget 550.0
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sb_bank"} {
      continue
    }
    set bank [$inst getName]
    set from [get_pins $bank/core_clk]
    set vertex [lindex [$from vertices] 0]
    set early [::clock_arrival::edges $vertex rise min]
    set late [::clock_arrival::edges $vertex rise max]
    set checks [dict create]
    dict for {corner latency} [dict get $insertions core_clk] {
      set key [list core_clk $corner rise]
      if {![dict exists $early $key] || ![dict exists $late $key]} {
        error "core_clk does not reach $bank/core_clk at $corner"
      }
      set skew [expr {[sta::time_sta_ui [dict get $late $key]] - [sta::time_sta_ui [dict get $early $key]]}]
      dict set checks $corner [expr {$period - $uncertainty - $budget - $skew - 1.05 * $latency}]
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![string match lane* $pin]} {
        continue
      }
      set to [get_pins $bank/$pin]
      if {[llength [get_timing_edges -from $from -to $to]] == 0} {
        continue
      }
      dict for {corner value} $checks {
        set_assigned_check -setup -scene $corner -from $from -to $to $value
      }
      incr count
    }
  }
  if {$count == 0} {
    error "no bank lane input took a setup budget"
  }
  return $count
}
