# times in ps, loads in fF

# mode
# Sign-off names the mode and holds the test controls by case analysis. Without a mode the layout flow sees the
# functional clocks with scan_en and test_mode free, so that shift paths get their hold repair too.
set mode func
set held_controls 0
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set held_controls 1
}
if {$mode ni {func shift}} {
    error "no constraints for mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set core_period 10000
    set cfg_period 10000
} else {
    set core_period 651
    set cfg_period 4069
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# test controls
# test_mode only bypasses the reset synchronizers and gates scan_out, so the flow holds it low as in func. Left
# free it put shift-only paths (test_mode to scan_out) under functional budgets that no repair can meet.
if {!$held_controls} {
    set_case_analysis 0 [get_ports test_mode]
}
if {$held_controls} {
    set test_level [expr {$mode eq "shift" ? 1 : 0}]
    # scan_en is low in func and high in shift, where it also opens every clock gate
    set_case_analysis $test_level [get_ports scan_en]
    # test_mode is low in func and high in shift, where it bypasses the reset synchronizers
    set_case_analysis $test_level [get_ports test_mode]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their arcs take twice the margin
foreach macro {fakeram_256x64 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

if {$mode eq "shift"} {
    set capture_budget 2000
    set result_budget 2000
} else {
    set capture_budget 285
    set result_budget 320
}
set register_budget 2000

# capture stream
set capture_inputs [get_ports {cap_tvalid cap_tdata[*] cap_tlast}]
set_input_delay {*}$core_clock -max $capture_budget $capture_inputs
set_input_delay {*}$core_clock -min 0 $capture_inputs

# result link
set_input_delay {*}$core_clock -max $result_budget [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core_clock -max $result_budget $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -max $register_budget $register_inputs
set_input_delay {*}$cfg_clock -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -max $register_budget $register_outputs
set_output_delay {*}$cfg_clock -min 0 $register_outputs

# scan and test ports
# A scan port takes a fifth of its chain's clock period, which is the 2.0 ns budget of shift. Chain 15 holds the
# clk_cfg flops and the other chains the clk_core flops. In func scan_in still reaches the scan inputs of the first
# flops, so it keeps the same fifth there.
set cfg_chains {15}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    if {$chain in $cfg_chains} {
        set chain_clock $cfg_clock
        set scan_budget [expr {0.2 * $cfg_period}]
    } else {
        set chain_clock $core_clock
        set scan_budget [expr {0.2 * $core_period}]
    }
    set_input_delay {*}$chain_clock -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan_en is free only in the flow, where it takes the same fifth
if {!$held_controls} {
    set control_inputs [get_ports scan_en]
    set_input_delay {*}$core_clock -max [expr {0.2 * $core_period}] $control_inputs
    set_input_delay {*}$core_clock -min 0 $control_inputs
}

# clock domain crossings
# clk_core and clk_cfg are asynchronous. Every crossing ends on a two-flop synchronizer or on a payload register that a
# synchronized level qualifies, so each path is bounded to one core period and its hold check is dropped.
set_max_delay 651 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 651 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# asynchronous resets
# rst_core_n and rst_cfg_n are asserted at any time and released through their reset synchronizers, so every
# path from them is bounded like a crossing and has no hold check.
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 651 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# path groups
set stall_registers [get_cells {u_front.u_stall_tree.stall_decision* u_front.u_stall_tree.stall_region*}]
group_path -name stall -from $stall_registers
group_path -name stall -to $stall_registers
set broadcast_registers [get_cells {u_front.u_replica_store.*broadcast_stage*}]
group_path -name broadcast -from $broadcast_registers
group_path -name broadcast -to $broadcast_registers
