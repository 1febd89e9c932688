source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/6_eco1_summary.rpt
file delete $report

proc note { report text } {
  set channel [open $report a]
  puts $channel $text
  close $channel
  puts $text
}

# timing of release 1.0 on its extracted parasitics
set_propagated_clock [all_clocks]
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
timing_summary $report before
group_summary $report before

# every instance before the change, with its master, place and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# registers of the RTL by name, in bit order
# The database keeps the netlist's brackets escaped, so a bracket of the pattern may follow a backslash.
proc registers { block pattern count } {
  set pattern [string map {{\[} {\\?\[} {\]} {\\?\]}} $pattern]
  set found {}
  foreach inst [$block getInsts] {
    if { [regexp "^${pattern}(\\\$_\\S+)?\$" [$inst getName] -> index] } {
      dict set found $index $inst
    }
  }
  if { [dict size $found] != $count } {
    error "eco1: [dict size $found] registers match $pattern, expected $count"
  }
  return [lmap index [lsort -integer [dict keys $found]] { dict get $found $index }]
}

proc register { block name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [regexp "^[string map {. \\. [ \\\\?\\[ ] \\\\?\\]} $name](\\\$_\\S+)?\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "eco1: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# The flops are mapped to cells with only an inverted output, so a register's QN net carries its complement.
proc inverted_output { inst } {
  set iterm [$inst findITerm QN]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "eco1: [$inst getName] has no connected QN"
  }
  return [$iterm getNet]
}

# new cells and nets
set new_cells {}
proc new_cell { name master_name inputs output } {
  global block new_cells
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach { pin net } $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  lappend new_cells $inst
  return $inst
}

proc new_net { name } {
  global block
  return [odb::dbNet_create $block $name]
}

# a four-input gate on each four of the nets, in order, and the list of their outputs
proc gates_of_four { cell_prefix net_prefix master nets } {
  set outputs {}
  for { set index 0 } { 4 * $index < [llength $nets] } { incr index } {
    set net [new_net ${net_prefix}_$index]
    set four [lrange $nets [expr { 4 * $index }] [expr { 4 * $index + 3 }]]
    new_cell ${cell_prefix}_$index $master [list A [lindex $four 0] B [lindex $four 1] C [lindex $four 2] \
      D [lindex $four 3]] $net
    lappend outputs $net
  }
  return $outputs
}

# nets whose pins change, to be routed again
set changed {}
proc touch { args } {
  global changed
  foreach net $args {
    dict set changed [$net getName] $net
  }
}

global_route -start_incremental

# CAP_DROPPED saturates
# The drop term of the gate's enable is qualified by the count not being all ones, and the reset term is kept,
# so a core reset still clears a saturated count: enable = old_enable & !(full & !rst).
set drop_gate [$block findInst u_front.u_capture.u_drop_gate.u_icg]
if { $drop_gate == "NULL" } {
  error "eco1: no drop counter clock gate"
}
set enable [[$drop_gate findITerm ENA] getNet]
set enable_driver {}
foreach iterm [$enable getITerms] {
  if { [$iterm isOutputSignal] } {
    lappend enable_driver $iterm
  }
}
if { [llength $enable_driver] != 1 } {
  error "eco1: the drop gate enable has [llength $enable_driver] drivers"
}
set enable_driver [lindex $enable_driver 0]
set gate_inputs 0
foreach iterm [$enable getITerms] {
  if { [$iterm isInputSignal] } {
    incr gate_inputs
  }
}
note $report "drop enable [$enable getName]: driver [[$enable_driver getInst] getName], $gate_inputs gate inputs"

set count [registers $block {u_front\.u_capture\.cap_dropped\[(\d+)\]} 32]
set count_inverted [lmap inst $count { inverted_output $inst }]
touch {*}$count_inverted

# The core reset of the capture unit is the front leaf of the reset tree. Of the leaf's net and the nets that
# buffers repeat it on, the one driven nearest the drop gate is tapped.
proc buffered_copies { net } {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [string match BUF* [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend copies {*}[buffered_copies [$output getNet]]
        }
      }
    }
  }
  return $copies
}

proc distance { inst iterm } {
  set box [$inst getBBox]
  set other [[$iterm getInst] getBBox]
  return [expr { abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin]) }]
}

set reset_leaf [register $block {u_core_reset_tree.rst[0]}]
set reset_inverted {}
foreach net [buffered_copies [inverted_output $reset_leaf]] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set span [distance $drop_gate $iterm]
      if { $reset_inverted eq {} || $span < $reset_span } {
        set reset_inverted $net
        set reset_span $span
      }
    }
  }
}
touch $reset_inverted
note $report [format "core reset tapped on %s, driven %.1f um from the drop gate" [$reset_inverted getName] \
  [expr { $reset_span / double([$block getDbUnitsPerMicron]) }]]

set ones [gates_of_four eco1_drop_nor4 eco1_drop_ones NOR4xp25_ASAP7_75t_R $count_inverted]
set half_open [gates_of_four eco1_drop_nand4 eco1_drop_open NAND4xp25_ASAP7_75t_R $ones]
set full [new_net eco1_drop_full]
new_cell eco1_drop_nor2 NOR2xp33_ASAP7_75t_R [list A [lindex $half_open 0] B [lindex $half_open 1]] $full
set hold [new_net eco1_drop_hold_n]
new_cell eco1_drop_nand2 NAND2xp5_ASAP7_75t_R [list A $full B $reset_inverted] $hold

# the old enable logic now drives a net of its own, and the qualified enable takes over the gate's net
set drop_term [new_net eco1_drop_term]
$enable_driver disconnect
$enable_driver connect $drop_term
new_cell eco1_drop_and2 AND2x2_ASAP7_75t_R [list A $drop_term B $hold] $enable
touch $enable

# ID reads revision 0x02
# A read of ID is answered with the read value whenever reg_addr is 0, reg_we is low and no replica access
# is pending, so bit 8 of the answer is cleared and bit 9 set in exactly that case.
set address [registers $block {u_cfg_port\.reg_addr\[(\d+)\]} 16]
set address_inverted [lmap inst $address { inverted_output $inst }]
set write_inverted [inverted_output [register $block u_cfg_port.reg_we]]
set pending_inverted [inverted_output [register $block u_reg_file.replica_pending]]
touch {*}$address_inverted $write_inverted $pending_inverted

set nibbles [gates_of_four eco1_id_nand4 eco1_id_nibble NAND4xp25_ASAP7_75t_R $address_inverted]
set hit [new_net eco1_id_hit]
new_cell eco1_id_nor4 NOR4xp25_ASAP7_75t_R [list A [lindex $nibbles 0] B [lindex $nibbles 1] \
  C [lindex $nibbles 2] D [lindex $nibbles 3]] $hit
set select_n [new_net eco1_id_select_n]
new_cell eco1_id_nand3 NAND3xp33_ASAP7_75t_R [list A $hit B $write_inverted C $pending_inverted] $select_n
set select [new_net eco1_id_select]
new_cell eco1_id_inv INVx1_ASAP7_75t_R [list A $select_n] $select

set answer [registers $block {u_cfg_port\.answer_rdata\[(\d+)\]} 32]
foreach { bit gate master term } [list 8 and2 AND2x2_ASAP7_75t_R $select_n 9 or2 OR2x2_ASAP7_75t_R $select] {
  set data_pin [[lindex $answer $bit] findITerm D]
  set old_data [$data_pin getNet]
  set new_data [new_net eco1_id_bit_$bit]
  $data_pin disconnect
  $data_pin connect $new_data
  new_cell eco1_id_$gate $master [list A $old_data B $term] $new_data
  touch $old_data $new_data
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      touch [$iterm getNet]
    }
  }
}
global_connect
note $report "cells added: [llength $new_cells]"

# placement of the new cells
# Each new cell starts at the centre of the existing pins on its nets and takes the nearest free sites. Nets
# with many pins, such as the reset, are left out of the centre. Only the fillers around those points are
# removed, and every existing cell is locked while the new ones are legalised.
proc pin_centre { inst } {
  global new_cells
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 8 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [lsearch -exact $new_cells [$other getInst]] < 0 } {
        set box [[$other getInst] getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

set targets {}
foreach inst $new_cells {
  dict set targets [$inst getName] [pin_centre $inst]
}
# cells whose nets reach only new cells start between their neighbours
foreach inst $new_cells {
  if { [dict get $targets [$inst getName]] ne {} } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if { ![dict exists $targets $other_name] } {
        continue
      }
      set point [dict get $targets $other_name]
      if { $point ne {} } {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
  }
  dict set targets [$inst getName] [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

set window [expr { round(1.0 * [$block getDbUnitsPerMicron]) }]
set fillers_removed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    continue
  }
  set box [$inst getBBox]
  foreach point [dict values $targets] {
    lassign $point x y
    if { [$box xMax] > $x - $window && [$box xMin] < $x + $window &&
         [$box yMax] > $y - $window && [$box yMin] < $y + $window } {
      odb::dbInst_destroy $inst
      incr fillers_removed
      break
    }
  }
}
note $report "fillers removed around the new cells: $fillers_removed"

foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}

# no existing cell may move or change
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [lrange [dict get $before $name] 0 2] != [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    incr moved
  }
}
if { $moved } {
  error "eco1: $moved existing cells moved or changed"
}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  note $report [format "placed %-22s %-24s at %8.3f %8.3f, %5.2f um from its start" [$inst getName] \
    [[$inst getMaster] getName] [expr { $placed_x / 1000.0 }] [expr { $placed_y / 1000.0 }] \
    [expr { (abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0 }]]
}

# routing of the nets whose pins changed
dict for { name net } $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
note $report "nets routed again: [dict size $changed]"
set channel [open $::env(REPORTS_DIR)/6_eco1_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_route_drc.rpt -verbose 1

filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
