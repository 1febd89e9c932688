proc tree_cell { inst } {
  return [regexp {^(BUF|CKINV|INV|HB|ICG)} [[$inst getMaster] getName]]
}

# the tap that drives a register clock pin, found by walking up the tree
proc tap_of { inst } {
  set term [$inst findITerm CLK]
  if { $term == "NULL" } {
    set term [$inst findITerm clk]
  }
  while { $term != "NULL" && [$term getNet] != "NULL" } {
    set driver ""
    foreach iterm [[$term getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![tree_cell $driver] } {
      return ""
    }
    if { [string match clock_tap_* [$driver getName]] } {
      return [string range [$driver getName] [string length clock_tap_] end]
    }
    set term [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
  }
  return ""
}

proc tap_latencies { } {
  set block [ord::get_db_block]
  set sums {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set tap [tap_of $inst]
    if { $tap != "" } {
      dict lappend sums $tap [get_property $pin arrival_max_rise]
    }
  }
  set means {}
  dict for { tap arrivals } $sums {
    dict set means $tap [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  return $means
}

# a tap tree that comes out early gets a buffer ahead of its tap, one at a time, until the four mean latencies
# lie within 15 ps, three quarters of what one buffer adds. The tree builder balances each tap on its own, so this
# is the only link between them.
set balance_window [expr { [info exists ::env(TAP_BALANCE_PS)] ? $::env(TAP_BALANCE_PS) : 15.0 }]
for { set round 1 } { $round <= 4 } { incr round } {
  set means [tap_latencies]
  set ranked [lsort -real -stride 2 -index 1 $means]
  lassign [lrange $ranked 0 1] early_tap early_mean
  set late_mean [lindex $ranked end]
  puts [format "balance taps: round %d, means %s" $round \
    [join [lmap { tap mean } $means { format "%s %.1f" $tap $mean }] ", "]]
  if { $late_mean - $early_mean < $balance_window } {
    break
  }
  set tap [[ord::get_db_block] findInst clock_tap_$early_tap]
  lassign [$tap getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set feed [get_nets [[[$tap findITerm A] getNet] getName]]
  unset_dont_touch [get_cells clock_tap_$early_tap]
  unset_dont_touch $feed
  insert_buffer -load_pins [get_pins clock_tap_$early_tap/A] -buffer_cell BUFx16f_ASAP7_75t_SL \
    -buffer_name clock_tap_delay_${early_tap} -net_name clock_tap_delay_${early_tap}_out \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]]
  set_dont_touch [get_cells "clock_tap_$early_tap clock_tap_delay_*"]
  set_dont_touch $feed
  estimate_parasitics -placement
}
