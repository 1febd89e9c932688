source $::env(FLOW_SCRIPTS)/taps.tcl
source $::env(FLOW_SCRIPTS)/spares_place.tcl
