source $::env(FLOW_SCRIPTS)/spares_hold.tcl
spares::restore_clocks
source $::env(FLOW_SCRIPTS)/post_cts.tcl
