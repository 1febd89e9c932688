source $::env(FLOW_SCRIPTS)/clock_wires.tcl

set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::units [$::block getDbUnitsPerMicron]
set ::tree_buffer BUFx16f_ASAP7_75t_SL
set ::trunk_buffer BUFx24_ASAP7_75t_SL
set ::sram_leaf_buffer BUFx4f_ASAP7_75t_SL
set ::gate_master ICGx2_ASAP7_75t_SL
set ::trunk_spacing 80.0

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# a placed cell between a driving net and a new net, both in microns
proc place_cell { master name x y input } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input
  # the net takes a name of its own, because a netlist reader refuses a cell and a net of one name
  set output [new_net ${name}_out]
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round($x * $::units) }] [expr { round($y * $::units) }]
  $inst setPlacementStatus PLACED
  lappend ::hand_cells $name
  return $output
}

proc move_load { iterm net } {
  if { [$iterm getNet] != $net } {
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc quadrant { x y } {
  return [expr { $y < $::center_y ? "s" : "n" }][expr { $x < $::center_x ? "w" : "e" }]
}

# loads of a gated net by quadrant, with the gate copied once for each further quadrant
proc split_gate { gate } {
  set groups [group_loads [[$gate findITerm GCLK] getNet]]
  set ranked [lsort -integer -decreasing -index 1 [lmap { q loads } $groups { list $q [llength $loads] }]]
  set copies {}
  foreach entry $ranked {
    set q [lindex $entry 0]
    set loads [dict get $groups $q]
    if { [dict size $copies] == 0 } {
      set copy $gate
      set net [[$gate findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_$q"]
      foreach pin { ENA SE } {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_net "[$gate getName]_${q}_gclk"]
      [$copy findITerm GCLK] connect $net
      incr ::gate_copies
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [pin_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
      move_load $iterm $net
    }
    $copy setLocation [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
    $copy setPlacementStatus PLACED
    dict set copies $q $copy
  }
  return $copies
}

proc group_loads { net } {
  set groups {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_clock_gate $inst] } {
      dict for { q copy } [split_gate $inst] {
        dict lappend groups $q [$copy findITerm CLK]
      }
    } else {
      lassign [pin_xy $iterm] x y
      dict lappend groups [quadrant $x $y] $iterm
    }
  }
  return $groups
}

# leaf sinks behind the core clock, gates passed through
proc leaf_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_clock_gate $inst] } {
      lappend sinks {*}[leaf_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set ::hand_cells {}
set ::gate_copies 0
set core_clock [[$::block findBTerm clk_core] getNet]
set core [$::block getCoreArea]

# own leaf buffer at every SRAM clock pin, just outside the pin edge of the macro
set sram_count 0
foreach inst [$::block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  lassign [pin_xy $clock_pin] x y
  set box [$inst getBBox]
  set outward [expr { abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1.5 : 1.5 }]
  $clock_pin disconnect
  set leaf [place_cell $::sram_leaf_buffer "clock_sram_leaf_$sram_count" \
    [expr { double($x) / $::units + $outward }] [expr { double($y) / $::units }] $clock_net]
  $clock_pin connect $leaf
  incr sram_count
}

# centre of the sinks and the four tap points of the H-tree
# the centre is the median of the sinks in x and in y rather than their mean, so that the four tap trees carry
# loads of a similar size and come out with similar latencies.
set sinks [leaf_sinks $core_clock]
set xs [lsort -integer [lmap iterm $sinks { lindex [pin_xy $iterm] 0 }]]
set ys [lsort -integer [lmap iterm $sinks { lindex [pin_xy $iterm] 1 }]]
set ::center_x [lindex $xs [expr { [llength $xs] / 2 }]]
set ::center_y [lindex $ys [expr { [llength $ys] / 2 }]]
set quadrant_points {}
foreach iterm $sinks {
  lassign [pin_xy $iterm] x y
  dict lappend quadrant_points [quadrant $x $y] [list $x $y]
}
set arm_x 0.0
set arm_y 0.0
dict for { q points } $quadrant_points {
  set mean_x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]) }]
  set mean_y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]) }]
  set arm_x [expr { $arm_x + abs($mean_x - $::center_x) / [dict size $quadrant_points] }]
  set arm_y [expr { $arm_y + abs($mean_y - $::center_y) / [dict size $quadrant_points] }]
  puts "clock tree: quadrant $q [llength $points] sinks"
}
lassign [list [expr { $::center_x / $::units }] [expr { $::center_y / $::units }]] cx cy
lassign [list [expr { $arm_x / $::units }] [expr { $arm_y / $::units }]] dx dy
puts [format "clock tree: %d sinks, centre %.1f %.1f um, arms %.1f %.1f um" [llength $sinks] $cx $cy $dx $dy]

# a tap point that falls on a macro moves to the nearest free spot beside it, because the legalizer would
# otherwise push the tap buffer out to wherever a row has room and lengthen that quadrant's tree
proc inside_macro { x y halo } {
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { $x > [$box xMin] / double($::units) - $halo && $x < [$box xMax] / double($::units) + $halo &&
           $y > [$box yMin] / double($::units) - $halo && $y < [$box yMax] / double($::units) + $halo } {
        return $box
      }
    }
  }
  return ""
}

proc clear_of_macros { x y } {
  set halo 1.5
  set box [inside_macro $x $y $halo]
  if { $box == "" } {
    return [list $x $y]
  }
  set best ""
  foreach candidate [list [list [expr { [$box xMin] / double($::units) - $halo }] $y] \
                          [list [expr { [$box xMax] / double($::units) + $halo }] $y] \
                          [list $x [expr { [$box yMin] / double($::units) - $halo }]] \
                          [list $x [expr { [$box yMax] / double($::units) + $halo }]]] {
    lassign $candidate cx cy
    if { [inside_macro $cx $cy [expr { $halo - 0.01 }]] != "" } {
      continue
    }
    set distance [expr { hypot($cx - $x, $cy - $y) }]
    if { $best == "" || $distance < [lindex $best 2] } {
      set best [list $cx $cy $distance]
    }
  }
  if { $best == "" } {
    return [list $x $y]
  }
  return [lrange $best 0 1]
}

# trunk east along the south edge from the clock pin to below the centre
set pin_x [expr { double([[[lindex [[$::block findBTerm clk_core] getBPins] 0] getBBox] xMin]) / $::units }]
set trunk_y [expr { double([$core yMin]) / $::units + 0.5 }]
set trunk_net [place_cell $::trunk_buffer clock_trunk_0 [expr { $pin_x + 1.0 }] $trunk_y $core_clock]
set stations [expr { max(1, int(ceil(($cx - $pin_x) / $::trunk_spacing))) }]
for { set station 1 } { $station <= $stations } { incr station } {
  set x [expr { $pin_x + ($cx - $pin_x) * $station / $stations }]
  set trunk_net [place_cell $::trunk_buffer clock_trunk_$station $x $trunk_y $trunk_net]
}

# H-tree: two bars level with the centre and four taps
set tap_nets {}
foreach side { w e } sign { -1 1 } {
  set bar_net [place_cell $::tree_buffer clock_htree_$side [expr { $cx + $sign * $dx }] $cy $trunk_net]
  foreach level { s n } vertical { -1 1 } {
    lassign [clear_of_macros [expr { $cx + $sign * $dx }] [expr { $cy + $vertical * $dy }]] tap_x tap_y
    puts [format "clock tree: tap %s%s at %.1f %.1f um" $level $side $tap_x $tap_y]
    set tap_net [place_cell $::tree_buffer clock_tap_$level$side $tap_x $tap_y $bar_net]
    dict set tap_nets $level$side $tap_net
  }
}

# every sink and gate of the core clock onto the tap of its quadrant, gates copied per quadrant
set groups [group_loads $core_clock]
dict for { q loads } $groups {
  foreach iterm $loads {
    if { [[$iterm getInst] getName] != "clock_trunk_0" } {
      move_load $iterm [dict get $tap_nets $q]
    }
  }
}
puts "clock tree: $sram_count SRAM leaf buffers, $::gate_copies clock-gate copies"

# double width and spacing on the hand-built nets
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $::hand_cells {
  if { [string match clock_sram_leaf_* $name] || [string match clock_tap_* $name] } {
    continue
  }
  assign_ndr -ndr clock_trunk -net ${name}_out
  set_dont_touch [get_nets ${name}_out]
}
set_dont_touch [get_cells $::hand_cells]

# the weakest clock gates, as synthesis left them, become SLVT gates of twice the drive, because every gate
# level adds to the latency of the registers behind it
set swapped 0
foreach inst [$::block getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    replace_cell [$inst getName] $::gate_master
    incr swapped
  }
}
puts "clock tree: $swapped clock gates to $::gate_master"
detailed_placement

# gated nets from the deepest gate upwards, then the taps, so that each tree is balanced against the trees that
# already stand behind its gates
proc gate_depth { gate } {
  set depth 0
  set driver_net [[$gate findITerm CLK] getNet]
  foreach iterm [$driver_net getITerms] {
    if { [$iterm isOutputSignal] && [is_clock_gate [$iterm getInst]] } {
      set depth [expr { 1 + [gate_depth [$iterm getInst]] }]
    }
  }
  return $depth
}

set gated_by_depth {}
foreach inst [$::block getInsts] {
  if { [is_clock_gate $inst] } {
    dict lappend gated_by_depth [gate_depth $inst] [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach depth [lsort -integer -decreasing [dict keys $gated_by_depth]] {
  set gated_nets [dict get $gated_by_depth $depth]
  puts "clock tree: [llength $gated_nets] gated nets at gate depth $depth"
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

  # each later pass would resize the trees that stand
  set_dont_touch [get_cells -quiet clkbuf_*]
}

# then every tap and the register-port clock, each net by name
set tree_nets [lsort [dict values [dict map { q net } $tap_nets { $net getName }]]]
lappend tree_nets [[[$::block findBTerm clk_cfg] getNet] getName]
puts "clock tree: [llength $tree_nets] tap and port nets"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
