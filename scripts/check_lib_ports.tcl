set corner [string toupper $::env(PORTS_CORNER)]
set output $::env(PORTS_FLAT)
set slews [expr { [info exists ::env(PORTS_SLEWS)] ? $::env(PORTS_SLEWS) : "0 80" }]
if { $corner ni { SS FF } } {
  error "port timing: corner $corner is neither SS nor FF"
}

# one corner, the netlist and its parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro { fakeram_256x64 fakeram7_256x32 } {
  read_lef $platform/lef/$macro.lef
}
foreach vt { LVT RVT SLVT } {
  foreach group { AO INVBUF OA SIMPLE SEQ } {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro { fakeram_256x64 fakeram7_256x32 } {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(PORTS_NETLIST)
link_design ivanhoe_tre
read_spef $::env(PORTS_SPEF)

# constraints of func
# The budgets are read against the bare clocks, without the tree's reference pin, because every port delay is set
# to zero below and a delay with a reference pin cannot be replaced. Each input gets a fixed transition in place
# of its driving cell, so that the figures line up with the transition axis of the models.
set ::env(SIGNOFF_MODE) func
set port_clock {}
set port_load {}
foreach command { set_driving_cell set_input_delay set_output_delay set_load } {
  rename $command sdc_$command
}
proc set_driving_cell { args } {}
proc set_input_delay { args } {
  note_port_clock $args
  sdc_set_input_delay {*}$args
}
proc set_output_delay { args } {
  note_port_clock $args
  sdc_set_output_delay {*}$args
}
proc note_port_clock { words } {
  set clock [lindex $words [expr { [lsearch -exact $words -clock] + 1 }]]
  foreach port [get_ports [lindex $words end]] {
    dict set ::port_clock [get_full_name $port] [get_name [get_clocks $clock]]
  }
}
proc set_load { args } {
  foreach port [get_ports -quiet [lindex $args end]] {
    dict set ::port_load [get_full_name $port] [lindex $args end-1]
  }
  sdc_set_load {*}$args
}
read_sdc $::env(PORTS_SDC)
foreach command { set_driving_cell set_input_delay set_output_delay set_load } {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# every port delay counts from the clock edge at its clock port
set inputs {}
set outputs {}
dict for { port clock } $port_clock {
  if { [get_property [get_ports $port] direction] eq "input" } {
    set_input_delay 0 -clock $clock [get_ports $port]
    lappend inputs $port
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    lappend outputs $port
  }
}
set_input_transition 0 [get_ports $clock_ports]

set channel [open $output w]
puts $channel "# corner $corner"
foreach port [lsort -dictionary [dict keys $port_clock]] {
  puts $channel "clock $port [dict get $port_clock $port]"
}
foreach port [lsort -dictionary $outputs] {
  set load [expr { [dict exists $port_load $port] ? [dict get $port_load $port] : 0.0 }]
  puts $channel "load $port $load"
}

# The worst path end of each edge gives the margin that the model states against its clock pin: for setup the data
# arrival less the capture clock's latency plus the library setup time, for hold the latency less the arrival plus
# the hold time. Uncertainty belongs to the top and is left out.
proc port_margin { port edge side clock } {
  set worst ""
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
    -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    if { ![$end is_check] || [get_name [$end target_clk]] ne $clock } continue
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set check [sta::time_sta_ui [$end margin]]
    set margin [expr { $side eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check }]
    if { $worst eq "" || $margin > [lindex $worst 0] } {
      set worst [list $margin [get_full_name [$end pin]]]
    }
  }
  return $worst
}

# clock-to-output: the latest and the earliest arrival at the port after the edge at the clock port
proc port_arrival { port edge side } {
  set worst ""
  set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 50 \
    -endpoint_path_count 1]
  foreach end $ends {
    if { ![$end is_output_delay] } continue
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if { $worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst) } {
      set worst $arrival
    }
  }
  return $worst
}

foreach slew $slews {
  set_input_transition $slew [get_ports $inputs]
  foreach port [lsort -dictionary $inputs] {
    set clock [dict get $port_clock $port]
    foreach edge { rise fall } {
      foreach { kind side } { setup max hold min } {
        set found [port_margin $port $edge $side $clock]
        if { $found ne "" } {
          puts $channel [format "%s %s %s %s %.3f %s" $kind $port $edge $slew {*}$found]
        }
      }
    }
  }
}

# The models give clock-to-output and the clock tree's latency without the derates of the constraints, which the
# top applies to these arcs as it does to any cell's, so the outputs are read both ways.
foreach derated { 1 0 } {
  if { !$derated } {
    unset_timing_derate
  }
  foreach port [lsort -dictionary $outputs] {
    foreach edge { rise fall } {
      foreach side { max min } {
        set arrival [port_arrival $port $edge $side]
        if { $arrival ne "" } {
          puts $channel [format "output_%s%s %s %s 0 %.3f" $side [expr { $derated ? "" : "_plain" }] $port $edge \
            $arrival]
        }
      }
    }
  }
}
# clock-tree latency from each clock port to its registers, the earliest and the latest sink, underated as above
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set edge_times [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  foreach edge { rise fall } edge_time $edge_times {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set early [expr { [get_property $pin arrival_min_$edge] - $edge_time }]
      set late [expr { [get_property $pin arrival_max_$edge] - $edge_time }]
      if { $late > 1e6 || $early < -1e6 } continue
      if { $earliest eq "" || $early < $earliest } { set earliest $early }
      if { $latest eq "" || $late > $latest } { set latest $late }
    }
    if { $earliest ne "" } {
      puts $channel [format "tree_min %s %s 0 %.3f" $port $edge $earliest]
      puts $channel [format "tree_max %s %s 0 %.3f" $port $edge $latest]
    }
  }
}
puts $channel "# end"
close $channel
