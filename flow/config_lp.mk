# the low-power build: release 1.0's settings and constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# The outline and rows stay release 1.0's, and the build's clock gates fill a little more of the core. The
# figure is stated here for the floorplan check, which holds it to at most 70%.
export FLOORPLAN_UTILIZATION = 63.1
