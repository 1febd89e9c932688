# an SRAM behind a clock gate of its own sits on a short gated tree and comes out up to 30 ps ahead of the
# registers, which sets the skew. Such an SRAM gets delay buffers ahead of its leaf buffer, one at a time, until
# it lies within 10 ps of the mean register latency.
proc mean_register_latency { } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    # the SRAMs' clock pin is clk, the registers' CLK
    if { [string match */clk [get_full_name $pin]] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $sum / $count }]
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
set sram_delays 0
for { set round 1 } { $round <= 3 } { incr round } {
  set mean [mean_register_latency]
  set early {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if { $mean - $arrival > 10.0 } {
      lappend early [list $inst $arrival]
    }
  }
  puts [format "balance SRAMs: round %d, mean register latency %.1f ps, %d SRAMs early" $round $mean [llength $early]]
  if { [llength $early] == 0 } {
    break
  }
  foreach entry $early {
    lassign $entry inst arrival
    set clock_net [[$inst findITerm clk] getNet]
    set leaf ""
    foreach iterm [$clock_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf [$iterm getInst]
      }
    }
    lassign [$leaf getLocation] x y
    unset_dont_touch [get_cells [$leaf getName]]
    insert_buffer -load_pins [get_pins [$leaf getName]/A] -buffer_cell BUFx4f_ASAP7_75t_SL \
      -buffer_name clock_sram_delay_$sram_delays -net_name clock_sram_delay_${sram_delays}_out \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]]
    set_dont_touch [get_cells "[$leaf getName] clock_sram_delay_*"]
    puts [format "balance SRAMs: %s at %.1f ps, delay buffer %d" [$inst getName] $arrival $sram_delays]
    incr sram_delays
  }
  estimate_parasitics -placement
}
