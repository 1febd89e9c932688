source $::env(FLOW_SCRIPTS)/clock_nets.tcl
source $::env(FLOW_SCRIPTS)/timing_summary.tcl

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/clock_wires.tcl

set report $::env(REPORTS_DIR)/4_cts_summary.rpt
file delete $report
estimate_parasitics -placement
timing_summary $report tree

# leaves that the tree builder left on a gate or a port get their own buffer
buffer_bare_leaves

estimate_parasitics -placement
if { [[ord::get_db_block] findInst clock_tap_ne] != "NULL" } {
  source $::env(FLOW_SCRIPTS)/balance_taps.tcl
}
source $::env(FLOW_SCRIPTS)/balance_srams.tcl

# the tree is built in SLVT and sized by the tree builder, so repair leaves it alone
set_dont_touch [get_cells -quiet {clkbuf_* clock_*}]

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_summary $report repaired
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
write_def $::env(RESULTS_DIR)/4_cts.def
