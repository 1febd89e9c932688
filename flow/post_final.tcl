source $::env(FLOW_SCRIPTS)/timing_summary.tcl

# the final report reads its SPEF for one corner only, so each corner gets it again.
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report $::env(REPORTS_DIR)/6_final_summary.rpt
file delete $report
timing_summary $report final
core_paths $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
