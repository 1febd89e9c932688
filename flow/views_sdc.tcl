source [file join [file dirname [info script]] views_load.tcl]

# routed parasitics first, so that the budgets' reference pins are chosen on the routed tree
read_spef $::env(VIEWS_SPEF)

# constraints of mode func on the built tree
# One corner is loaded, so each budget names the register clock pin nearest that corner's mean arrival, as in
# sign-off. A pin chosen for both corners together was 1.3 ps off the mean at FF on route-5.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The driving cell is written with the name of the library that it was found in. That name is taken out, so that
# the constraints read with any set of libraries of the corner.
set written $::env(VIEWS_SDC_OUT).written
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set channel [open $::env(VIEWS_SDC_OUT) w]
puts -nonewline $channel [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $channel
