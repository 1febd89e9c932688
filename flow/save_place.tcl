global_connect
write_def $::env(RESULTS_DIR)/3_place.def

# timing at the slow corner
set report $::env(REPORTS_DIR)/3_place_summary.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields { slew cap fanout } -digits 1 > $::env(REPORTS_DIR)/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# utilization of the core by cells, taps and macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set channel [open $report a]
puts $channel [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
close $channel
