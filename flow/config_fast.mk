# the 1.536 GHz speed grade: release 1.0's settings, with the grade's constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export TIMING_CONSTRAINTS = $(abspath $(FLOW_SCRIPTS)/../constraints/ivanhoe_tre_fast.sdc)

# floorplan
# The outline and rows stay release 1.0's, so the grade's larger netlist fills more of the core. The figure is
# stated here for the floorplan check, which holds it to at most 70%.
export FLOORPLAN_UTILIZATION = 63.8
