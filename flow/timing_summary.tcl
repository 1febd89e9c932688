# worst slack and total negative slack of setup and hold at each corner, in ps
proc timing_summary { report stage } {
  set channel [open $report a]
  foreach corner { slow fast } {
    puts $channel [format "%s %-4s setup WS %7.1f TNS %10.1f  hold WS %7.1f TNS %9.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $channel
}

# worst setup and hold slack of each clock and named path group at each corner, in ps
proc group_summary { report stage } {
  set groups [lsearch -all -inline -not -regexp [sta::path_group_names] {^(path delay|gated clock|unconstrained)$}]
  set channel [open $report a]
  foreach corner { slow fast } {
    foreach group $groups {
      set line [format "%s %-4s %-12s" $stage $corner $group]
      foreach { check delay } { setup max hold min } {
        set paths [find_timing_paths -path_group $group -path_delay $delay -corner $corner -group_path_count 1]
        set slack [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-" }]
        append line [format "  %s WS %7s" $check $slack]
      }
      puts $channel $line
    }
  }
  close $channel
}

# worst setup and hold ends of the core clock at each corner
proc core_paths { report } {
  foreach corner { slow fast } {
    report_checks -path_group clk_core -path_delay max -corner $corner -group_path_count 5 -format end -digits 1 >> $report
    report_checks -path_group clk_core -path_delay min -corner $corner -group_path_count 5 -format end -digits 1 >> $report
  }
}
