set corner [string toupper $::env(CHECK_CORNER)]
set role $::env(CHECK_ROLE)
set slack_file $::env(CHECK_SLACKS)
set tolerance [expr { [info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 1.0 }]
if { $corner ni { SS FF } || $role ni { project handoff } } {
  error "constraints check: corner $corner or role $role unknown"
}

# libraries of one corner, the netlist and its parasitics; the physical views only let the netlist link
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
read_verilog $::env(CHECK_NETLIST)
link_design ivanhoe_tre
read_spef $::env(CHECK_SPEF)

# the project's constraints go through the budget script on the built tree; the hand-off copy is read as it stands
if { $role eq "project" } {
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
}
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]

# worst setup and hold slack of every port that the constraints time
proc port_slack { port side } {
  set direction [get_property [get_ports $port] direction]
  set ends [find_timing_paths [expr { $direction eq "input" ? "-from" : "-to" }] [get_ports $port] \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set slacks {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  foreach side { max min } {
    set slack [port_slack $port $side]
    if { $slack ne "" && $slack < 1e6 } {
      dict set slacks "$port $side" $slack
    }
  }
}

if { $role eq "project" } {
  set channel [open $slack_file w]
  dict for { key slack } $slacks {
    puts $channel [format "%s %.3f" $key $slack]
  }
  close $channel
  puts "constraints check: [dict size $slacks] port slacks of $::env(CHECK_SDC) at $corner written"
  exit 0
}

# the hand-off constraints against the project's
set failures 0
if { [llength $complaints] } {
  puts "FAIL  $::env(CHECK_SDC) reads with [llength $complaints] complaints:"
  puts [join [lrange $complaints 0 9] "\n"]
  incr failures
} else {
  puts "PASS  $::env(CHECK_SDC) reads without a warning at $corner"
}

set channel [open $slack_file]
set expected {}
foreach line [split [string trim [read $channel]] "\n"] {
  dict set expected "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $channel

set missing {}
foreach key [dict keys $expected] {
  if { ![dict exists $slacks $key] } {
    lappend missing $key
  }
}
set extra {}
foreach key [dict keys $slacks] {
  if { ![dict exists $expected $key] } {
    lappend extra $key
  }
}
set largest 0.0
set worst_key ""
set over {}
dict for { key slack } $expected {
  if { ![dict exists $slacks $key] } continue
  set gap [expr { [dict get $slacks $key] - $slack }]
  if { abs($gap) > abs($largest) } {
    set largest $gap
    set worst_key $key
  }
  if { abs($gap) > $tolerance } {
    lappend over [format "%s %s: %.1f against %.1f ps" {*}$key [dict get $slacks $key] $slack]
  }
}
if { [llength $missing] || [llength $extra] } {
  puts "FAIL  ports timed by one set of constraints only: [lrange [concat $missing $extra] 0 9]"
  incr failures
}
if { [llength $over] } {
  puts "FAIL  [llength $over] port slacks differ by more than $tolerance ps:"
  puts [join [lrange $over 0 9] "\n"]
  incr failures
} else {
  puts [format "PASS  %d port slacks at %s equal the project constraints' within %g ps (largest gap %.2f ps, %s)" \
    [dict size $expected] $corner $tolerance $largest $worst_key]
}

# the worst port slacks, for the record
foreach side { max min } {
  set worst ""
  dict for { key slack } $slacks {
    if { [lindex $key 1] eq $side && ($worst eq "" || $slack < [lindex $worst 1]) } {
      set worst [list [lindex $key 0] $slack]
    }
  }
  puts [format "worst %s port slack at %s: %.1f ps (%s)" [expr { $side eq "max" ? "setup" : "hold" }] $corner \
    [lindex $worst 1] [lindex $worst 0]]
}
exit [expr { $failures > 0 }]
