source $::env(FLOW_SCRIPTS)/spares_hold.tcl
spares::check_supply

# the stitch wires SI and QN of the spare flops, which a dont_touch cell refuses
spares::release [spares::instances SDFH*] {}
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
spares::hold
