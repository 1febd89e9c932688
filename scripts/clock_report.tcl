set project [file normalize [file join [file dirname [info script]] ..]]
set def_file $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set max_insertion 380.0
set max_skew 60.0

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
if { $corner ni { SS FF } } {
  error "clock report: corner $corner is neither SS nor FF"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt { L R SL } {
  foreach group { AO INVBUF OA SIMPLE SEQ } {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_def $def_file
set sdc_file $project/constraints/ivanhoe_tre.sdc
if { [info exists ::env(CLOCK_SDC)] } {
  set sdc_file $::env(CLOCK_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the budget is a sum of plain delays, so the derates of the constraints are taken off for this measurement.
unset_timing_derate

# parasitics: a SPEF if given, extraction on a routed layout, otherwise the placement estimate
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif { $routed } {
  # the extraction rules give the vias no resistance, so the cut layers take the values of the platform's RC
  # settings, in ohms.
  foreach { layer ohms } { V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  # timing straight after the extraction read insertion 20 to 90 ps short on this layout, so the parasitics go
  # through a SPEF as they do at sign-off.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef_file .spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  source $project/flow/clock_wires.tcl
  estimate_parasitics -placement
  set parasitics "estimated by placement, clock wires as the routed mix"
}

set failures 0
proc result { ok message } {
  global failures
  if { $ok } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

puts "clock report: $def_file at $corner, parasitics $parasitics"

# every SRAM clock pin must be a sink of clk_core
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_clock_pins "[string map {\\ {}} [$inst getName]]/clk"
  }
}

# the H-tree tap that drives a sink, found by walking up through tree cells and clock gates
proc tap_of { pin_name } {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  while { $iterm != "NULL" } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set name [$driver getName]
    if { [string match clock_tap_* $name] && ![string match clock_tap_delay_* $name] } {
      return [string range $name [string length clock_tap_] end]
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|CKINV|INV|HB|ICG)} $master] } {
      return ""
    }
    set iterm [$driver findITerm [expr { [string match ICG* $master] ? "CLK" : "A" }]]
  }
  return ""
}

proc tap_table { arrivals } {
  global corner
  set by_tap {}
  foreach entry $arrivals {
    lassign $entry arrival name
    set tap [tap_of $name]
    if { $tap == "" } {
      set tap "none"
    }
    dict lappend by_tap $tap $arrival
  }
  foreach tap [lsort [dict keys $by_tap]] {
    set values [lsort -real [dict get $by_tap $tap]]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "tap %-4s %s sinks %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" $tap $corner \
      [llength $values] [lindex $values 0] $mean [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
  }
}

foreach clock { clk_core clk_cfg } {
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if { ![string is double -strict $arrival] || $arrival > 1e6 } {
      lappend unclocked $name
      continue
    }
    lappend arrivals [list $arrival $name]
  }
  if { [llength $arrivals] == 0 } {
    result 0 "$clock has no clocked register or SRAM pin"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr { $latest - $earliest }]

  set sum 0.0
  foreach entry $arrivals {
    set sum [expr { $sum + [lindex $entry 0] }]
  }
  set mean [expr { $sum / [llength $arrivals] }]
  puts [format "%-8s %s sinks %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
    $clock $corner [llength $arrivals] $earliest $mean $latest $skew]
  puts [format "%-8s %s earliest %s" $clock $corner $earliest_pin]
  puts [format "%-8s %s latest   %s" $clock $corner $latest_pin]

  if { $clock == "clk_core" } {
    tap_table $arrivals
    set sinks {}
    foreach entry $arrivals {
      dict set sinks [lindex $entry 1] 1
    }
    set missing {}
    foreach pin $macro_clock_pins {
      if { ![dict exists $sinks $pin] } {
        lappend missing $pin
      }
    }
    result [expr { [llength $missing] == 0 }] \
      "$clock reaches all [llength $macro_clock_pins] SRAM clock pins[expr { [llength $missing] ? ", not $missing" : "" }]"
  }
  result [expr { [llength $unclocked] == 0 }] \
    "$clock $corner every sink has an arrival ([llength $unclocked] without)"
  result [expr { $latest <= $max_insertion }] \
    [format "%s %s insertion %.1f ps, limit %.0f" $clock $corner $latest $max_insertion]
  result [expr { $skew <= $max_skew }] [format "%s %s skew %.1f ps, limit %.0f" $clock $corner $skew $max_skew]
}

puts "$failures failures"
exit [expr { $failures > 0 }]
