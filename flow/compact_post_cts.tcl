source $::env(FLOW_SCRIPTS)/spares_hold.tcl
spares::restore_clocks

# the tree copies the spare gate once for each tap, and the copies' enables are tied too
source $::env(FLOW_SCRIPTS)/spares_timing.tcl
source $::env(FLOW_SCRIPTS)/post_cts.tcl
