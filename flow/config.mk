export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = ivanhoe_tre
export PLATFORM = asap7

# inputs
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan
export FLOORPLAN_UTILIZATION = 63
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_MARGIN = 1.08
# frozen outline: 212.814 x 141.210 um core, 214.974 x 143.370 um die
export FLOORPLAN_ROWS = 523
export FLOORPLAN_SITES = 3941
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/save_floorplan.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 16
export SCAN_DOMAIN_CHAINS = clk_core 0-14 clk_cfg 15

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/save_place.tcl

# clock tree
export TIMING_CONSTRAINTS = $(abspath $(FLOW_SCRIPTS)/../constraints/ivanhoe_tre.sdc)
ifeq ($(CLOCK_TREE),htree)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
else
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_wires.tcl
endif
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -root_buf BUFx24_ASAP7_75t_SL \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Repair aims 30 ps above zero, because routing and extraction moved the worst setup slack by tens of ps between
# builds of the same netlist, and the port paths from res_ready came out at +4.3 ps with no margin.
export SETUP_SLACK_MARGIN = 30

# global route and antennas
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/post_final.tcl
