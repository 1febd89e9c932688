# an empty lanes keeps the top's default
lassign $argv out_dir threads lanes flavours sdc
set sources [lrange $argv 5 end]
set_thread_count $threads

# slow corner libraries
# the LVT sequential library goes first, since the first library sets the units (ps, fF), and the macros last,
# because their views are in ns and pF
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach flavour $flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}

# the clock gate wrapper instantiates the RVT gate
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, and the scan flops come with the layout flow. SLVT logic is read only when the
# flavours name it, because synthesis would otherwise spend it on area far beyond the 32% share.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF*}
set_dont_use {DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R ICG*_ASAP7_75t_R}
set_tie_cells -per_port

# registers
# every register of the source keeps its name and polarity, also where it is constant or equal to another, so
# that the netlist pairs register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# Inferred gates take up to 64 registers each, to keep the gated nets of the clock tree few. Their SE pins are
# tied low, so the scan step of the layout flow must join them to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 64

# design
if {$lanes eq ""} {
    read_rtl -top ivanhoe_tre $sources
} else {
    read_rtl -top ivanhoe_tre -parameter LANES=$lanes $sources
}
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the estimated clock tree must not shift
# them. A zero latency makes the clocks arrive at the registers as given.
set_clock_latency 0 [all_clocks]

# The estimate starts a delay limit from an input without a clock at an arbitrary edge, and the miss that
# follows relaxes every clock (FLOW-042). The reset pins pass only a mux and an OR gate before their registers,
# so synthesis leaves them untimed and the layout flow holds them to their bound.
set_false_path -from [get_ports {rst_core_n rst_cfg_n}]

synthesize -stages $out_dir/equiv/in/hints
write_hints $out_dir/equiv/in/hints

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 -format full > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

# netlist
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/ivanhoe_tre.v
