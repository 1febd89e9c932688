source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if { $twin != "" } {
    set master [$db findMaster $twin]
    incr flops
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# core at the target utilization inside a die of the given aspect ratio
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set a $aspect
set b [expr { -2.0 * $margin * ($aspect + 1.0) }]
set c [expr { 4.0 * $margin * $margin - $core_area }]
set die_height [expr { (-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) }]

# snap the core to whole rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [expr { double([$site getHeight]) / $units }]
set site_width [expr { double([$site getWidth]) / $units }]
set rows [expr { round(($die_height - 2.0 * $margin) / $row_height) }]
set sites [expr { round($core_area / ($rows * $row_height) / $site_width) }]
puts [format "outline: this netlist asks for %d rows and %d sites" $rows $sites]

# the outline is frozen with the RTL, so later netlists keep it
if { [info exists ::env(FLOORPLAN_ROWS)] } {
  set rows $::env(FLOORPLAN_ROWS)
  set sites $::env(FLOORPLAN_SITES)
}
set core_height [expr { $rows * $row_height }]
set core_width [expr { $sites * $site_width }]
set die_width [expr { $core_width + 2.0 * $margin }]
set die_height [expr { $core_height + 2.0 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "outline: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "outline: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]
puts [format "outline: utilization %.2f%% of the core" \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
