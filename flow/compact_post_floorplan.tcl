source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# held only now, because the swap replaces the spare flops and rewires their tie
source $::env(FLOW_SCRIPTS)/spares_hold.tcl
spares::hold
