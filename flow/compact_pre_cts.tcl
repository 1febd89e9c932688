source $::env(FLOW_SCRIPTS)/spares_hold.tcl
spares::release_clocks
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
