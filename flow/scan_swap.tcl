source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# swap every plain flop for its scan twin, keeping name and connections
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if { $twin == "" } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name] } {
      lappend unswapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin { D CLK QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for { pin net } $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
foreach entry $unswapped {
  puts "scan swap: no scan twin for $entry"
}

# clock-gate test enables
# Synthesis ties SE of the gates that it infers to a constant, so those gates would stay closed in shift. An SE
# that is tied, floating or undriven moves to scan_en, and a tie cell left without loads is removed.
set clock_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend clock_gates $inst
  }
}
set moved 0
set on_enable 0
set elsewhere {}
set old_nets {}
foreach inst $clock_gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net == $scan_enable } {
    incr on_enable
    continue
  }
  set driver [net_driver $net]
  set tied [expr { $driver != "" && [string match TIE* [[[$driver getInst] getMaster] getName]] }]
  set floating [expr { $net == "NULL" || ($driver == "" && [llength [$net getBTerms]] == 0) }]
  if { !$tied && !$floating } {
    lappend elsewhere "[$inst getName] ([$net getName])"
    continue
  }
  if { $net != "NULL" } {
    $test_enable disconnect
    lappend old_nets $net
  }
  $test_enable connect $scan_enable
  incr moved
}

foreach net [lsort -unique $old_nets] {
  set driver [net_driver $net]
  if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > ($driver == "" ? 0 : 1) } {
    continue
  }
  if { $driver != "" } {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

puts "scan swap: $moved clock-gate test enables moved to scan_en, $on_enable already on it"
foreach entry $elsewhere {
  puts "scan swap: clock-gate test enable driven by logic, left alone: $entry"
}
