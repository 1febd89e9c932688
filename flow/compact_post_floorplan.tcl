source $::env(FLOW_SCRIPTS)/spares.tcl

# The register-by-register proof pairs every register of the final netlist with one of the netlist that the layout
# starts from, so that netlist is kept with the spares in, before the scan swap.
write_verilog $::env(RESULTS_DIR)/2_1_spares.v

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# held only now, because the swap replaces the spare flops and rewires their tie
source $::env(FLOW_SCRIPTS)/spares_hold.tcl
spares::hold
source $::env(FLOW_SCRIPTS)/spares_timing.tcl
