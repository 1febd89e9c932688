source $::env(FLOW_SCRIPTS)/timing_summary.tcl

set report $::env(REPORTS_DIR)/5_grt_summary.rpt
file delete $report
timing_summary $report grt
core_paths $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
