source [file join [file dirname [info script]] views_load.tcl]

# routed parasitics first, so that the budgets' reference pins are chosen on the routed tree
foreach corner [string tolower $corners] {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# constraints of mode func on the built tree
# With both corners loaded, each budget names the one register clock pin that lies nearest the mean arrival at
# SS and FF together, so the written constraints serve either corner without the budget script that chose it.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The driving cell is written with the name of the SS library that it was found in. That name is taken out, so
# that the constraints also read with the FF libraries alone.
set written $::env(VIEWS_SDC_OUT).written
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set channel [open $::env(VIEWS_SDC_OUT) w]
puts -nonewline $channel [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $channel
