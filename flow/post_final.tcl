source $::env(FLOW_SCRIPTS)/timing_summary.tcl

set report $::env(REPORTS_DIR)/6_final_summary.rpt
file delete $report

# the flow's own view, for comparison with the stages before
timing_summary $report flow

# sign-off's extraction
# Sign-off extracts the final DEF with OpenRCX in openroad. The router's own extraction, with the same rules,
# reads about 10 % more wire capacitance (route-3), so the final SPEF is made again the way sign-off makes it
# and the router's file is kept beside it. Every later reader of 6_final.spef then times sign-off's wires.
set spef $::env(RESULTS_DIR)/6_final.spef
file rename -force $spef $::env(RESULTS_DIR)/6_final_router.spef

set extraction $::env(OBJECTS_DIR)/6_final_rcx.tcl
set channel [open $extraction w]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $channel "read_lef $lef"
}
puts $channel "read_def $::env(RESULTS_DIR)/6_final.def"
# via resistance as setRC.tcl gave it to this session, in ohms
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "CUT" } {
    puts $channel "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
  }
}
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel

exec openroad -no_init -threads 1 -exit $extraction >& $::env(LOG_DIR)/6_final_rcx.log
if { ![file exists $spef] } {
  error "no SPEF from the extraction, see $::env(LOG_DIR)/6_final_rcx.log"
}

# constraints of func, as sign-off reads them
# The flow's constraints leave scan_en free, so that repair sees the scan paths, but no mode of sign-off does.
# Setting the mode drops them. The port budgets are measured again on the final tree and wires.
set_mode func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach corner { slow fast } {
  read_spef -corner $corner $spef
}
read_sdc $::env(TIMING_CONSTRAINTS)
set_propagated_clock [all_clocks]

# a load set after a measured clock arrival is timed only once the SPEF is read again
foreach corner { slow fast } {
  read_spef -corner $corner $spef
}

# the timer's own settings for this report, from tools/
if { [info exists ::env(FINAL_TIMER_HOOK)] } {
  source $::env(FINAL_TIMER_HOOK)
}

# the stage's metrics and reports in sign-off's mode and extraction
report_metrics 6 "finish"

timing_summary $report final
group_summary $report final
core_paths $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
