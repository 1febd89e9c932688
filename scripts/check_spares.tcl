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
    if { [regexp {^include\s+(/\S+\.mk)\s*$} $line -> included] } {
      read_settings $included
    } elseif { [regexp {^include\s+.*?([\w.]+\.mk)\s*$} $line -> included] } {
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

# scan flops and their enable
proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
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

# spare cells
result [dict exists $settings SPARE_CLUSTERS] "spare settings in [file tail $config_file]"
if { [dict exists $settings SPARE_CLUSTERS] } {
  # a setting may name another as $(NAME)
  proc spare_setting { name } {
    global settings
    set value [dict get $settings $name]
    while { [regexp {\$\((\w+)\)} $value -> inner] } {
      set value [string map [list "\$($inner)" [dict get $settings $inner]] $value]
    }
    return $value
  }

  proc first_few { names } {
    return [expr { [llength $names] ? "not: [lrange $names 0 4]" : "" }]
  }

  # output pin or input port that drives a net, no buffer passed
  proc direct_driver { net } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return ""
  }

  proc driven_by_port { net port } {
    set driver [driver_of $net]
    return [expr { $driver != "" && [string match *dbBTerm $driver] && [$driver getName] == $port }]
  }

  set clusters {}
  set gates {}
  set gate_ties {}
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] } {
      continue
    }
    if { [regexp {^spare_(\d+)_(\w+)$} $name -> index part] } {
      dict set clusters $index $part $inst
    } elseif { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    } elseif { [string match spare_clock_tie* $name] && [string match TIEHI* [[$inst getMaster] getName]] } {
      lappend gate_ties $inst
    } else {
      lappend strays $name
    }
  }
  set expected [spare_setting SPARE_CLUSTERS]
  result [expr { [dict size $clusters] == $expected && [llength $strays] == 0 }] \
    "[dict size $clusters] spare clusters, setting $expected [first_few $strays]"

  # mix and cells
  # Logic cells are RVT of drive x1 or more, so that none is barred from the flow, and the flops are scan flops.
  set mix { NAND2 1 NOR2 1 INV 2 BUF 1 XOR2 1 AOI|OAI 1 SDFH 2 TIELO 1 }
  set wrong_mix {}
  set wrong_cells {}
  dict for { index parts } $clusters {
    set counts {}
    dict for { part inst } $parts {
      set master [[$inst getMaster] getName]
      regexp {^(NAND2|NOR2|INV|BUF|XOR2|AOI|OAI|SDFH|TIELO)} $master -> family
      set family [string map { AOI AOI|OAI OAI AOI|OAI } [expr { [info exists family] ? $family : $master }]]
      dict incr counts $family
      unset -nocomplain family
      if { [string match SDFH* $master] } {
        set allowed [regexp {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$} $master]
      } elseif { [string match TIELO* $master] } {
        set allowed 1
      } else {
        set allowed [regexp {x[1-9][0-9]*f?_ASAP7_75t_R$} $master]
      }
      if { !$allowed } {
        lappend wrong_cells "[$inst getName] ($master)"
      }
    }
    if { [lsort -stride 2 $counts] != [lsort -stride 2 $mix] } {
      lappend wrong_mix "spare_$index ([lsort -stride 2 $counts])"
    }
  }
  result [expr { [dict size $clusters] > 0 && [llength $wrong_mix] == 0 }] \
    "every spare cluster holds NAND2, NOR2, two INV, BUF, XOR2, AOI or OAI, two scan flops and TIELO\
      [first_few $wrong_mix]"
  set cell_count [tcl::mathop::+ 0 {*}[lmap parts [dict values $clusters] { dict size $parts }]]
  result [expr { $cell_count > 0 && [llength $wrong_cells] == 0 }] \
    "spare logic cells RVT of drive x1 or more, flops scan flops [first_few $wrong_cells]"

  # ties and open outputs
  set untied {}
  set unopen {}
  set flops 0
  set bad_flops {}
  dict for { index parts } $clusters {
    set tie [expr { [dict exists $parts tie] ? [dict get $parts tie] : "" }]
    dict for { part inst } $parts {
      set is_flop [string match SDFH* [[$inst getMaster] getName]]
      incr flops $is_flop
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { $is_flop && $pin in { CLK SE SI } } {
          continue
        }
        set net [$iterm getNet]
        if { [$iterm isInputSignal] } {
          set driver [direct_driver $net]
          if { $tie == "" || $driver == "" || [string match *dbBTerm $driver] || [$driver getInst] != $tie } {
            lappend untied "[$inst getName]/$pin"
          }
        } elseif { [$iterm isOutputSignal] && !$is_flop && $part != "tie" } {
          if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
            lappend unopen "[$inst getName]/$pin"
          }
        }
      }
      if { $is_flop } {
        set clock_driver [driver_of [[$inst findITerm CLK] getNet]]
        if { ![driven_by_port [[$inst findITerm SE] getNet] scan_en] || $clock_driver == "" || \
             [string match *dbBTerm $clock_driver] || [$clock_driver getInst] ni $gates } {
          lappend bad_flops [$inst getName]
        }
      }
    }
  }
  result [expr { $cell_count > 0 && [llength $untied] == 0 }] \
    "every input of the spare logic and every spare flop D on the tie of its cluster [first_few $untied]"
  result [expr { $cell_count > 0 && [llength $unopen] == 0 }] "every spare logic output open [first_few $unopen]"
  result [expr { $flops > 0 && [llength $bad_flops] == 0 }] \
    "$flops spare flops with SE on scan_en and the clock from a spare clock gate [first_few $bad_flops]"
  set bad_gates {}
  foreach gate $gates {
    set enable [direct_driver [[$gate findITerm ENA] getNet]]
    set tied [expr { $enable != "" && [string match *dbITerm $enable] && [$enable getInst] in $gate_ties }]
    if { !$tied || ![driven_by_port [[$gate findITerm SE] getNet] scan_en] || [clock_port $gate] != "clk_core" } {
      lappend bad_gates [$gate getName]
    }
  }
  result [expr { [llength $gates] > 0 && [llength $bad_gates] == 0 }] \
    "[llength $gates] spare clock gates with ENA tied high, SE on scan_en and the clock from clk_core\
      [first_few $bad_gates]"

  # fixed on rows and sites, clear of taps, macros and halos
  set row_pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set keep_out {}
  set taps {}
  set halo_x [expr { round([spare_setting MACRO_ROWS_HALO_X] * $units) }]
  set halo_y [expr { round([spare_setting MACRO_ROWS_HALO_Y] * $units) }]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend keep_out [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
        [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
    } elseif { [[$inst getMaster] getType] in { CORE_WELLTAP ENDCAP } } {
      dict lappend taps [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set unfixed {}
  set off_rows {}
  set blocked {}
  set movable [concat $gates [lsearch -all -inline -not -exact $gate_ties [$block findInst spare_clock_tie]]]
  foreach inst [concat {*}[lmap parts [dict values $clusters] { dict values $parts }] $gates $gate_ties] {
    set status [$inst getPlacementStatus]
    if { $inst in $movable && $stage ni { floorplan place } ? ![$inst isPlaced] : $status != "FIRM" } {
      lappend unfixed "[$inst getName] ($status)"
    }
    set box [$inst getBBox]
    set legal 0
    if { [dict exists $row_pieces [$box yMin]] } {
      foreach piece [dict get $row_pieces [$box yMin]] {
        lassign $piece left right orientation site
        if { [$box xMin] >= $left && [$box xMax] <= $right && ([$box xMin] - $left) % $site == 0 && \
             [$inst getOrient] == $orientation } {
          set legal 1
        }
      }
    }
    if { !$legal } {
      lappend off_rows [$inst getName]
    }
    foreach area [concat $keep_out [expr { [dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {} }]] {
      lassign $area left bottom right top
      if { [$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom } {
        lappend blocked [$inst getName]
        break
      }
    }
  }
  result [expr { $cell_count > 0 && [llength $unfixed] == 0 }] "every spare cell fixed (FIRM) [first_few $unfixed]"
  result [expr { $cell_count > 0 && [llength $off_rows] == 0 }] \
    "every spare cell on a row, its sites and orientation [first_few $off_rows]"
  result [expr { $cell_count > 0 && [llength $blocked] == 0 }] \
    "every spare cell clear of taps, macros and their halos [first_few $blocked]"

  # farthest point of the rows from a cluster, every half micron along every row edge
  # The strip is cut into columns of about the pitch, with clusters at the east pitch along each, and a cluster
  # must reach 0.8 of the mean side of its grid cell.
  set pitch [expr { double([spare_setting SPARE_PITCH_UM]) }]
  set strip_width [expr { double([spare_setting SPARE_EAST_STRIP_UM]) }]
  set east_pitch [expr { double([spare_setting SPARE_EAST_PITCH_UM]) }]
  set strip_columns [expr { max(1, round($strip_width / $pitch)) }]
  set reach [expr { 0.8 * $pitch }]
  set strip_reach [expr { 0.8 * sqrt((($strip_width / $strip_columns) ** 2 + $east_pitch ** 2) / 2.0) }]
  set strip_left [expr { $core_right - $strip_width }]
  set centres {}
  dict for { index parts } $clusters {
    set boxes [lmap inst [dict values $parts] { box_um [$inst getBBox] }]
    set sides {}
    foreach side { 0 1 2 3 } {
      lappend sides [lmap box $boxes { lindex $box $side }]
    }
    lassign $sides lefts bottoms rights tops
    lappend centres [list [expr { ([tcl::mathfunc::min {*}$lefts] + [tcl::mathfunc::max {*}$rights]) / 2 }] \
      [expr { ([tcl::mathfunc::min {*}$bottoms] + [tcl::mathfunc::max {*}$tops]) / 2 }]]
  }
  set lines {}
  set height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  dict for { y pieces } $row_pieces {
    foreach piece $pieces {
      foreach edge [list [um $y] [expr { [um $y] + $height }]] {
        dict lappend lines [format %.3f $edge] [list [um [lindex $piece 0]] [um [lindex $piece 1]]]
      }
    }
  }
  set farthest 0.0
  set strip_farthest 0.0
  set band [expr { max($reach, $strip_reach) + 5.0 }]
  dict for { y pieces } $lines {
    set near [lmap centre $centres { expr { abs([lindex $centre 1] - $y) <= $band ? $centre : [continue] } }]
    foreach piece $pieces {
      lassign $piece left right
      for { set step 0 } { $left + $step * 0.5 <= $right + 1e-9 } { incr step } {
        set x [expr { min($left + $step * 0.5, $right) }]
        set nearest Inf
        foreach centre $near {
          set nearest [expr { min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)) }]
        }
        if { $strip_width > 0 && $x >= $strip_left } {
          set strip_farthest [expr { max($strip_farthest, $nearest) }]
        } else {
          set farthest [expr { max($farthest, $nearest) }]
        }
      }
    }
  }
  result [expr { [llength $centres] > 0 && $farthest <= $reach }] \
    [format "farthest point of the standard-cell area %.2f um from a spare cluster, at most %.2f um" $farthest $reach]
  if { $strip_width > 0 } {
    result [expr { [llength $centres] > 0 && $strip_farthest <= $strip_reach }] \
      [format "farthest point of the %g um east strip %.2f um from a spare cluster, at most %.2f um" $strip_width \
        $strip_farthest $strip_reach]
  }
  foreach region { rest strip } {
    set spacings {}
    foreach centre $centres {
      if { ([lindex $centre 0] >= $strip_left) != ($region == "strip") } {
        continue
      }
      lassign $centre x y
      set nearest Inf
      foreach other $centres {
        if { $other != $centre } {
          set nearest [expr { min($nearest, hypot([lindex $other 0] - $x, [lindex $other 1] - $y)) }]
        }
      }
      lappend spacings $nearest
    }
    if { [llength $spacings] > 0 } {
      set spacings [lsort -real $spacings]
      puts [format "INFO  %d clusters %s, nearest neighbour %.1f um (median), %.1f um (largest)" [llength $spacings] \
        [expr { $region == "strip" ? "in the east strip" : "elsewhere" }] \
        [lindex $spacings [expr { [llength $spacings] / 2 }]] [lindex $spacings end]]
    }
  }

  # area against the other standard cells, taps and fill left out
  set spare_area 0.0
  set standard_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match CORE* [$master getType]] || [$master getType] in { CORE_SPACER CORE_WELLTAP } || \
         [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      continue
    }
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [string match spare_* [$inst getName]] } {
      set spare_area [expr { $spare_area + $area }]
    } else {
      set standard_area [expr { $standard_area + $area }]
    }
  }
  result [expr { $spare_area > 0 && $spare_area < 0.01 * $standard_area }] \
    [format "spare cells %.1f um2, %.2f%% of the other standard cells (%.1f um2), under 1%%" $spare_area \
      [expr { 100.0 * $spare_area / $standard_area }] $standard_area]

  # unchanged since placement, against the components of a reference DEF
  if { [info exists ::env(CHECK_SPARE_REFERENCE)] } {
    set reference [open $::env(CHECK_SPARE_REFERENCE)]
    set placed {}
    set component {^\s*-\s+(spare_\d+_\w+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;}
    foreach line [split [read $reference] \n] {
      if { [regexp $component $line -> name master x y orientation] } {
        dict set placed $name [list $master $x $y $orientation]
      }
    }
    close $reference
    set moved {}
    set def_orientations { R0 N MX FS MY FN R180 S }
    dict for { name entry } $placed {
      lassign $entry master x y orientation
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        lappend moved "$name (missing)"
        continue
      }
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [string map $def_orientations [$inst getOrient]]]
      if { $now != [list $master $x $y $orientation] } {
        lappend moved "$name ($now)"
      }
    }
    result [expr { [dict size $placed] > 0 && [dict size $placed] == $cell_count && [llength $moved] == 0 }] \
      "[dict size $placed] spare cells of the reference placement, each in place with its cell [first_few $moved]"
  }
}

puts "$failures failures"
exit [expr { $failures > 0 }]
