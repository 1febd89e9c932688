# release 3.0: the compact derivative, release 1.2's netlist in a new outline at 709 ps
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# 481 rows of 3631 sites give a 196.074 x 129.870 um core and a 198.234 x 132.030 um die (26,172.8 um2, aspect
# 1.501), within 26,200 um2 at 1.5:1. The utilization below is what the netlist with scan fills of that core,
# stated for the floorplan check, which holds it to at most 75%.
export FLOORPLAN_UTILIZATION = 74.4
export FLOORPLAN_ROWS = 481
export FLOORPLAN_SITES = 3631
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins_compact.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_compact.tcl
export MACRO_CHANNEL_UM = 10
export EAST_STRIP_UM = 24

# spare cells, made before the scan swap and placed after the taps
# The count is what the pitches below give on this floorplan, and the tap step stops on any other.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/compact_post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/compact_taps.tcl
export SPARE_CLUSTERS = 59
export SPARE_PITCH_UM = 20
export SPARE_EAST_STRIP_UM = $(EAST_STRIP_UM)
export SPARE_EAST_PITCH_UM = 10

# placement
# the spare flops are released for the scan stitch and held again after it
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/compact_post_global_place.tcl
# inputs that the timing-driven placer left without their port buffer get it back after detailed placement
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/compact_post_detail_place.tcl

# clock tree
# the spare flops and gates are released for the H-tree and held again before repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/compact_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/compact_post_cts.tcl
