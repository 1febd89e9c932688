set project [file normalize [file join [file dirname [info script]] ..]]
set def_file $::env(PATH_GROUPS_DEF)
set corner $::env(PATH_GROUPS_CORNER)
set sdc_file $project/constraints/ivanhoe_tre.sdc
if { [info exists ::env(PATH_GROUPS_SDC)] } {
  set sdc_file $::env(PATH_GROUPS_SDC)
}
set groups { stall broadcast }
set failures 0

proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}

# libraries of one corner, for the flavours that the layout uses
set corner_tag [dict get { slow SS fast FF } $corner]
set channel [open $def_file]
set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} [read $channel]]]
close $channel
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour $flavours {
  set vt [dict get { _ASAP7_75t_L LVT _ASAP7_75t_R RVT _ASAP7_75t_SL SLVT } $flavour]
  foreach { family date } { AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 } {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${date}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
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

# parasitics: a SPEF if given, else extracted on a routed layout as sign-off does, else the placement estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(PATH_GROUPS_SPEF)] && $::env(PATH_GROUPS_SPEF) != "" } {
  set spef_file $::env(PATH_GROUPS_SPEF)
  set parasitics "SPEF $spef_file"
} elseif { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef_file .spef]
  write_spef $spef_file
  set parasitics "extracted"
}
if { [info exists spef_file] } {
  read_spef $spef_file
  set ::clock_tree_built 1
}

# constraints of func, with the exceptions held back
# Every set_false_path, set_multicycle_path, set_max_delay and set_min_delay of the SDC is recorded first and
# applied only after each has been searched against the two groups, because an applied false path hides the
# very paths that it would have to be found on.
set ::env(SIGNOFF_MODE) func
set ::held_exceptions {}
foreach command { set_false_path set_multicycle_path set_max_delay set_min_delay } {
  proc ::$command { args } [format { lappend ::held_exceptions [list %s $args] } $command]
}
if { [catch { source $sdc_file } message] } {
  fail "constraints: $message"
  exit 1
}
if { [info exists spef_file] } {
  set_propagated_clock [all_clocks]
  # a load set after a measured clock arrival is timed only once the SPEF is read again
  read_spef $spef_file
  if { $parasitics == "extracted" } {
    file delete $spef_file
  }
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

foreach group $groups {
  if { ![sta::is_path_group_name $group] } {
    fail "no path group $group in the constraints"
  }
}

proc object_names { arguments } {
  lmap argument $arguments {
    set names [lmap item $argument {
      expr { [catch { get_full_name $item } name] && [catch { get_name $item } name] ? $item : $name }
    }]
    expr { [llength $names] > 1 ? "[lindex $names 0] and [expr { [llength $names] - 1 }] more" : [join $names] }
  }
}

# search each exception's own paths within the groups
foreach exception $::held_exceptions {
  lassign $exception command arguments
  set search {}
  set checks [dict get { set_false_path { min max } set_multicycle_path { min max } set_max_delay max \
    set_min_delay min } $command]
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set argument [lindex $arguments $index]
    if { [regexp {^-(rise_|fall_)?(from|through|to)$} $argument] } {
      lappend search $argument [lindex $arguments [incr index]]
    } elseif { $argument == "-comment" } {
      incr index
    } elseif { $command == "set_false_path" && $argument in { -setup -hold } } {
      set checks [dict get { -setup max -hold min } $argument]
    }
  }
  foreach group $groups {
    foreach check $checks {
      if { [llength [find_timing_paths {*}$search -path_delay $check -path_group $group -group_path_count 1]] } {
        fail "$group paths are under an exception: $command [object_names $arguments]"
        break
      }
    }
  }
}

foreach exception $::held_exceptions {
  lassign $exception command arguments
  ::sta::$command {*}$arguments
}
puts "[llength $::held_exceptions] timing exceptions searched for paths of [join $groups { and }]"

# worst slack and the ten worst endpoints of each group
puts [format "corner %s (%s), mode func, parasitics %s" $corner $corner_tag $parasitics]
foreach group $groups {
  foreach { check delay } { setup max hold min } {
    set ends [find_timing_paths -path_delay $delay -path_group $group -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack]
    if { [llength $ends] == 0 } {
      fail "group $group has no $check paths at $corner"
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    puts [format "%-9s %-5s worst slack %8.2f ps" $group $check $worst]
    foreach path_end $ends {
      puts [format "    %8.2f  %s" [get_property $path_end slack] [get_full_name [$path_end pin]]]
    }
    if { $worst < 0 } {
      fail [format "group %s %s slack %.2f ps at %s" $group $check $worst $corner]
    }
  }
}

puts "$failures failures"
exit [expr { $failures > 0 }]
