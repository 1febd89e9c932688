source $::env(FLOW_SCRIPTS)/port_buffers.tcl
source $::env(FLOW_SCRIPTS)/save_place.tcl
