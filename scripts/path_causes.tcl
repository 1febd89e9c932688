set def_file $::env(CAUSES_DEF)
set sdc_file $::env(CAUSES_SDC)
set report_file $::env(CAUSES_REPORT)
set corner SS
set slack_limit 0.0
if { [info exists ::env(CAUSES_SLACK)] } {
  set slack_limit $::env(CAUSES_SLACK)
}

# slow libraries of every flavour
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt { LVT RVT SLVT } {
  foreach { family date } { AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 } {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram7_256x32.lib

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $def_file
source $platform/setRC.tcl

# func constraints as sign-off reads them, on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if { [info exists ::env(CAUSES_SPEF)] && $::env(CAUSES_SPEF) != "" } {
  read_spef $::env(CAUSES_SPEF)
} else {
  source [file join [file dirname [info script]] .. flow clock_wires.tcl]
  estimate_parasitics -placement
}

# one line per endpoint below the slack limit, worst path only
# Each line gives the group, slack, start and end, the logic levels with and without buffers and inverters,
# the largest fan-out on the path, and the data delay split into cells and wires.
set channel [open $report_file w]
set count 0
foreach group [lsearch -all -inline -not -regexp [sta::path_group_names] {^(path delay|gated clock|unconstrained)$}] {
foreach path_end [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max [expr { $slack_limit }]] {
  incr count
  set points [get_property $path_end points]
  set levels 0
  set logic_levels 0
  set fanout_max 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous_arrival ""
  set previous_output 0
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set is_output [expr { [get_property $pin direction] == "output" }]
    if { $previous_arrival != "" } {
      set step [expr { $arrival - $previous_arrival }]
      if { $is_output && $index > 1 } {
        set cell_delay [expr { $cell_delay + $step }]
        incr levels
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if { ![regexp {^(BUF|INV|HB)} $cell] } {
          incr logic_levels
        }
      } elseif { $is_output } {
        set cell_delay [expr { $cell_delay + $step }]
      } else {
        set wire_delay [expr { $wire_delay + $step }]
      }
    }
    if { $is_output } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net != "" } {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        set loads [expr { $loads + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] }]
        if { $loads > $fanout_max } {
          set fanout_max $loads
        }
      }
    }
    set previous_arrival $arrival
    incr index
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $channel [format "%s %.1f %s %s levels %d logic %d fanout %d cells %.1f wires %.1f" \
    [string map {" " _} $group] [get_property $path_end slack] $start $end $levels $logic_levels $fanout_max \
    $cell_delay $wire_delay]
}
}
close $channel
puts "$count endpoints below $slack_limit ps written to $report_file"
