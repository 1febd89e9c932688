source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/6_eco_summary.rpt
file delete $report

# timing on the extracted parasitics of the routed layout, each corner read on its own
set_propagated_clock [all_clocks]
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
timing_summary $report before

# nets named by the router's checker, from its report
proc router_marker_nets { report_file } {
  drt::check_drc -output_file $report_file
  set nets {}
  set channel [open $report_file]
  foreach line [split [read $channel] \n] {
    if { [regexp {^\s*srcs:(.*)} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)} $source -> name] && $name ni { VDD VSS } } {
          dict set nets $name 1
        }
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

set marker_nets [router_marker_nets $::env(REPORTS_DIR)/6_eco_drc_before.rpt]
set channel [open $report a]
puts $channel "router markers before: [llength $marker_nets] nets"
close $channel

# cells and places before the repair, to find what it touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# setup and hold repair where either misses its margin, with only new and resized cells free to move
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0 }]
set ::env(SETUP_SLACK_MARGIN) $setup_margin
set setup_miss [expr { min([worst_slack -max -corner slow], [worst_slack -max -corner fast]) < $setup_margin }]
set hold_miss [expr { min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0 }]
remove_fillers
global_route -start_incremental
if { $setup_miss || $hold_miss } {
  repair_timing_helper
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] ||
       [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    lappend touched $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && [dict exists $before [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed or moved, and of every net with a router marker, are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lrange [dict get $before $name] 1 2] == [$inst getLocation] &&
       [lsearch -exact $touched $inst] < 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach name $marker_nets {
  set net [$block findNet $name]
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set rerouted $name $net
  }
}
dict for { name net } $rerouted {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set channel [open $report a]
puts $channel "repair: setup miss $setup_miss, hold miss $hold_miss, [llength $touched] cells new or resized, [dict size $rerouted] nets routed again"
close $channel

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set marker_nets [router_marker_nets $::env(REPORTS_DIR)/6_eco_drc_after.rpt]
set channel [open $report a]
puts $channel "router markers after: [llength $marker_nets] nets"
close $channel

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
