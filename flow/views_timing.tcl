source [file join [file dirname [info script]] views_load.tcl]

# constraints of mode func
# OpenROAD's timing model counts the driving cell of a clock port into every arc, so the clock ports are left out
# of set_driving_cell while the constraints are read.
set ::env(SIGNOFF_MODE) func
# the port budgets then count from the mean arrival of the routed clock tree
set ::clock_tree_built 1
set clock_ports { clk_core clk_cfg }
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  global clock_ports
  set ports [lindex $args end]
  set kept [lmap port [get_ports $ports] {
    if { [get_full_name $port] in $clock_ports } continue
    set port
  }]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# routed parasitics
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name ivanhoe_tre_[string tolower $corner] -cell_name ivanhoe_tre $::env(VIEWS_LIB)
