set project [file normalize [file join [file dirname [info script]] ..]]
set stage $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)

# the flow's settings, after those of an included file
set config_file $project/flow/config.mk
if { [info exists ::env(CHECK_CONFIG)] } {
  set config_file [file normalize $::env(CHECK_CONFIG)]
}
set settings {}
proc read_settings { file } {
  global settings
  set config [open $file]
  foreach line [split [read $config] \n] {
    if { [regexp {^include\s+.*?([\w.]+\.mk)\s*$} $line -> included] } {
      read_settings [file join [file dirname $file] $included]
    } elseif { [regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $config
}
read_settings $config_file

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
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

proc um { value } {
  global units
  return [expr { double($value) / $units }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($core_right - $core_left) * ($core_top - $core_bottom) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set target [dict get $settings FLOORPLAN_UTILIZATION]
if { $stage == "floorplan" && [info exists ::env(CHECK_UTILIZATION_MAX)] } {
  # a configuration in the fixed outline states its own utilization, held to a ceiling
  set ceiling $::env(CHECK_UTILIZATION_MAX)
  result [expr { $target <= $ceiling && abs($utilization - $target) <= 0.5 }] \
    [format "utilization %.2f%% of cells and macros at the floorplan, stated %s%%, at most %s%%" $utilization $target \
      $ceiling]
} elseif { $stage == "floorplan" } {
  result [expr { $target == 63 && abs($utilization - $target) <= 0.5 }] \
    [format "utilization %.2f%% of cells and macros at the floorplan, setting %s%%, target 63%%" $utilization $target]
} else {
  puts [format "INFO  utilization %.2f%% of cells and macros after placement" $utilization]
}
set aspect [expr { ([lindex $die 2] - [lindex $die 0]) / ([lindex $die 3] - [lindex $die 1]) }]
result [expr { abs($aspect - 1.5) <= 0.01 }] [format "outline %.3f x %.3f um, aspect %.3f" \
  [expr { [lindex $die 2] - [lindex $die 0] }] [expr { [lindex $die 3] - [lindex $die 1] }] $aspect]

# macro orientation and place
result [expr { [llength $macros] == 15 }] "[llength $macros] macros, 15 expected"
foreach inst $macros {
  set orientation [$inst getOrient]
  result [expr { $orientation in { R0 MY } }] "[$inst getName] orientation $orientation"
  lassign [box_um [$inst getBBox]] left bottom right top
  result [expr { $left >= $core_left - 1e-6 && $bottom >= $core_bottom - 1e-6 && $right <= $core_right + 1e-6 \
    && $top <= $core_top + 1e-6 && [$inst getPlacementStatus] in { FIRM LOCKED COVER } }] \
    "[$inst getName] fixed inside the core"
}

# sides that carry signal pins, as placed
proc pin_sides { inst } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set sides {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in { POWER GROUND } } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box xMin] == 0 } {
          lappend sides west
        }
        if { [$box xMax] == $width } {
          lappend sides east
        }
      }
    }
  }
  set sides [lsort -unique $sides]
  if { [$inst getOrient] == "MY" } {
    set sides [string map { west east east west } $sides]
  }
  return $sides
}

# distance from one side of a macro to the nearest macro or core edge that faces it
proc clearance { inst side } {
  global macros core_left core_bottom core_right core_top
  lassign [box_um [$inst getBBox]] left bottom right top
  switch $side {
    west { set nearest [expr { $left - $core_left }] }
    east { set nearest [expr { $core_right - $right }] }
    south { set nearest [expr { $bottom - $core_bottom }] }
    north { set nearest [expr { $core_top - $top }] }
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
    if { $side in { west east } } {
      if { min($top, $other_top) - max($bottom, $other_bottom) <= 0 } {
        continue
      }
      set gap [expr { $side == "west" ? $left - $other_right : $other_left - $right }]
    } else {
      if { min($right, $other_right) - max($left, $other_left) <= 0 } {
        continue
      }
      set gap [expr { $side == "south" ? $bottom - $other_top : $other_bottom - $top }]
    }
    if { $gap > -1e-6 && $gap < $nearest } {
      set nearest $gap
    }
    if { $gap <= -1e-6 && ($side in { west east } ? min($right, $other_right) - max($left, $other_left) > 0 : \
      min($top, $other_top) - max($bottom, $other_bottom) > 0) } {
      set nearest -1
    }
  }
  return $nearest
}

# pin sides face a channel of 8 um; other sides abut, leave a gap that holds no row, or leave 14 um for tapped rows
# rows stop 1.08 um short of a macro, so a gap under two halos and a row holds no row
foreach inst $macros {
  set sides [pin_sides $inst]
  foreach side { west east south north } {
    set gap [clearance $inst $side]
    if { $side in $sides } {
      result [expr { $gap >= 8.0 }] [format "%s %s side has pins, channel %.2f um (8 um or more)" \
        [$inst getName] $side $gap]
    } else {
      set abutting [expr { $side in { west east } ? 0.054 : 2 * 1.08 + 0.27 }]
      result [expr { $gap >= 0 && ($gap < $abutting || $gap >= 14.0) }] \
        [format "%s %s side, gap %.3f um (abutting, no row, or 14 um or more)" [$inst getName] $side $gap]
    }
  }
}

# pin sides of the ports
proc port_edges { pattern } {
  global die
  lassign $die die_left die_bottom die_right die_top
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] || [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 } {
      lappend found [list [$bterm getName] none 0 0]
      continue
    }
    lassign [box_um [[lindex $bpins 0] getBBox]] left bottom right top
    set edge inside
    if { abs($top - $die_top) < 1e-3 } { set edge north }
    if { abs($bottom - $die_bottom) < 1e-3 } { set edge south }
    if { abs($left - $die_left) < 1e-3 } { set edge west }
    if { abs($right - $die_right) < 1e-3 } { set edge east }
    lappend found [list [$bterm getName] $edge [expr { ($left + $right) / 2 }] [expr { ($bottom + $top) / 2 }]]
  }
  return $found
}

proc check_edge { pattern edge } {
  set ports [port_edges $pattern]
  set wrong [lmap entry $ports { expr { [lindex $entry 1] == $edge ? [continue] : [lindex $entry 0] } }]
  result [expr { [llength $ports] > 0 && [llength $wrong] == 0 }] \
    "[llength $ports] ports $pattern on the $edge edge[expr { [llength $wrong] ? ", not: [lrange $wrong 0 4]" : "" }]"
}

check_edge cap_* north
check_edge res_* east
check_edge cfg_* east
check_edge clk_cfg east
check_edge rst_cfg_n east
check_edge scan_in* west
check_edge scan_out* west
check_edge scan_en west
check_edge test_mode west
set lowest_result [tcl::mathfunc::min {*}[lmap entry [port_edges res_*] { lindex $entry 3 }]]
set highest_register [tcl::mathfunc::max {*}[lmap entry [port_edges cfg_*] { lindex $entry 3 }]]
result [expr { $lowest_result > $highest_register }] \
  [format "result link (from %.2f um) north of the register port (to %.2f um)" $lowest_result $highest_register]
foreach name { clk_core rst_core_n } {
  lassign [lindex [port_edges $name] 0] name edge x y
  set corner_distance [expr { $x - [lindex $die 0] + $y - [lindex $die 1] }]
  result [expr { $edge in { south west } && $corner_distance <= 15.0 }] \
    [format "%s on the %s edge, %.2f um from the southwest corner" $name $edge $corner_distance]
}
set unplaced [lmap entry [port_edges *] { expr { [lindex $entry 1] in { none inside } ? [lindex $entry 0] : [continue] } }]
result [expr { [llength $unplaced] == 0 }] "every port placed on the die edge $unplaced"

# routing layers
set top_layer [$tech findLayer M7]
result [expr { [dict get $settings MIN_ROUTING_LAYER] in { M1 M2 } && [dict get $settings MAX_ROUTING_LAYER] == "M7" }] \
  "routing from [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] in the flow settings"
set above {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
        lappend above "pin [$bterm getName] on [$layer getName]"
      }
      if { [$bterm getSigType] in { POWER GROUND } } {
        lappend supply_pin_layers [$layer getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
        lappend above "supply wire of [$net getName] on [$layer getName]"
      }
    }
  }
}
result [expr { [llength $above] == 0 }] "nothing above M7 [lrange [lsort -unique $above] 0 4]"
result [expr { [lsort -unique $supply_pin_layers] == "M7" }] \
  "supply pins on M7 straps only ([lsort -unique $supply_pin_layers])"

# scan flops and their enable
proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# loads of a net, seen through buffers and inverters
proc loads_of { net } {
  set loads {}
  if { $net == "NULL" } {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend loads {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# driver of a net, seen back through buffers and inverters
proc driver_of { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || ![is_buffer [$driver getInst]] } {
      return $driver
    }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  return ""
}

proc clock_port { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of [$iterm getNet]]
    if { $driver == "" } {
      return ""
    }
    if { [string match *dbBTerm $driver] } {
      return [$driver getName]
    }
    set iterm [[$driver getInst] findITerm CLK]
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# clock ports of the flops that feed a net within a few levels of logic
proc feeding_clocks { net depth } {
  set driver [driver_of $net]
  if { $driver == "" || [string match *dbBTerm $driver] } {
    return {}
  }
  set inst [$driver getInst]
  if { [$inst findITerm CLK] != "NULL" && [[$inst getMaster] isSequential] } {
    return [list [clock_port $inst]]
  }
  set clocks {}
  if { $depth > 0 } {
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend clocks {*}[feeding_clocks [$input getNet] [expr { $depth - 1 }]]
      }
    }
  }
  return [lsort -unique $clocks]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match SDFH* $name] } {
    lappend scan_flops $inst
  } elseif { [string match DFFH* $name] || [string match DFFL* $name] } {
    lappend plain_flops [$inst getName]
  }
}
result [expr { [llength $scan_flops] > 0 && [llength $plain_flops] == 0 }] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"
set enable_loads [loads_of [[$block findBTerm scan_en] getNet]]
set enabled 0
foreach iterm $enable_loads {
  if { [[$iterm getMTerm] getName] == "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
    incr enabled
  }
}
result [expr { $enabled == [llength $scan_flops] }] "scan_en reaches $enabled of [llength $scan_flops] scan enables"

# chains: scan_in through SI and QN to the gate of scan_out
if { $stage == "place" } {
  set chain_count [dict get $settings SCAN_CHAINS]
  set chained 0
  set seen {}
  for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while { [llength $members] <= [llength $scan_flops] } {
      set next {}
      foreach iterm [loads_of $net] {
        if { [[$iterm getMTerm] getName] == "SI" } {
          lappend next $iterm
        }
      }
      if { [llength $next] != 1 } {
        break
      }
      set inst [[lindex $next 0] getInst]
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    set domains [lsort -unique [lmap inst $members { clock_port $inst }]]
    set last [lindex $members end]

    # scan_out comes from the last flop through one gate with test_mode, and buffers
    set gate [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while { $gate != "" && [string match *dbITerm $gate] && [string match BUF* [[[$gate getInst] getMaster] getName]] } {
      set gate [driver_of [[[$gate getInst] findITerm A] getNet]]
    }
    set closed 0
    if { $gate != "" && [string match *dbITerm $gate] && [llength $members] > 0 } {
      foreach input [[$gate getInst] getITerms] {
        if { [$input isInputSignal] } {
          set source [driver_of [$input getNet]]
          if { $source != "" && [string match *dbITerm $source] && [$source getInst] == $last } {
            set closed 1
          }
        }
      }
    }
    result [expr { [llength $members] > 0 && $closed && [llength $domains] == 1 && [lindex $domains 0] != "" }] \
      "chain $chain: [llength $members] flops in [join $domains {, }], closed at scan_out\[$chain\]"
    if { [llength $members] > 0 } {
      set foreign [lsearch -all -inline -not -exact [feeding_clocks [[$last findITerm D] getNet] 3] \
        [clock_port $last]]
      result [expr { [llength $foreign] == 0 }] \
        "chain $chain ends on [$last getName], data from other clocks: [expr { [llength $foreign] ? $foreign : "none" }]"
    }
    incr chained [llength $members]
    foreach inst $members {
      dict incr seen [$inst getName]
    }
  }
  result [expr { $chain == 16 && $chain_count == 16 }] "$chain chains, setting $chain_count, target 16"
  result [expr { $chained == [llength $scan_flops] && [dict size $seen] == $chained }] \
    "$chained of [llength $scan_flops] scan flops on exactly one chain"
}

puts "$failures failures"
exit [expr { $failures > 0 }]
