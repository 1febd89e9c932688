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
