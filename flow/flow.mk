FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

FLOW_WORK ?= $(PROJECT_DIR)/build/flow
FLOW_NETLIST ?= build/synth/ivanhoe_tre.v
FLOW_SDC ?= constraints/ivanhoe_tre.sdc
FLOW_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_CONFIG ?= $(FLOW_DIR)/config.mk
CLOCK_TREE ?= htree
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ivanhoe_tre/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/ivanhoe_tre/$(FLOW_VARIANT)

# the platform sets its own list after the design's, so this one goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) CLOCK_TREE=$(CLOCK_TREE) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOORPLAN_STEPS = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STEPS = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
ROUTE_STEPS = 5_1_grt 5_2_route 5_3_fillcell

.PHONY: floorplan place place-image check-floorplan $(addprefix flow-,$(FLOORPLAN_STEPS) $(PLACE_STEPS) $(ROUTE_STEPS))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# each stage starts again from the database that the stage before it saved
floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/2_floorplan.odb: | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	$(place_image)

# single steps, from the previous step's database
$(addprefix flow-,$(FLOORPLAN_STEPS) $(PLACE_STEPS) $(ROUTE_STEPS)): flow-%:
	$(ORFS) do-$*

# the router draws no pictures, so OpenROAD draws the placed DEF
define place_image
QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_PNG=$(FLOW_WORK)/ivanhoe_tre_placed.png \
	IMAGE_RESOLUTION=0.25 IMAGE_SUPPLY=false \
	openroad -no_init -exit $(FLOW_DIR)/image.tcl > $(FLOW_WORK)/image.log 2>&1
endef

place-image:
	$(place_image)

# the floorplan check, on the floorplan and on the placed design
define check_stage
CHECK_STAGE=$(1) CHECK_DEF=$(FLOW_RESULTS)/$(2) openroad -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	> $(FLOW_REPORTS)/check_$(1).txt 2>&1; status=$$?; \
	grep -E '^(FAIL|[0-9]+ failures)' $(FLOW_REPORTS)/check_$(1).txt; exit $$status
endef

check-floorplan:
	$(call check_stage,floorplan,2_floorplan.def)
	$(call check_stage,place,3_place.def)

# clock tree, routing and the final layout
# a variant other than base starts from the placement of base, so that trees and routes can be compared on one
# placement.
BASE_RESULTS = $(FLOW_WORK)/results/asap7/ivanhoe_tre/base

.PHONY: cts route final gds eco clock-report route-image

cts:
	if [ "$(FLOW_VARIANT)" != base ] && [ ! -e $(FLOW_RESULTS)/3_place.odb ]; then \
		mkdir -p $(FLOW_RESULTS) && cp $(BASE_RESULTS)/3_place.odb $(BASE_RESULTS)/3_place.sdc $(FLOW_RESULTS)/; fi
	$(ORFS) do-cts

route:
	$(ORFS) do-route

final:
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call route_image,$(FLOW_RESULTS),$(FLOW_VARIANT))

gds:
	$(ORFS) do-gds

# clock insertion and skew at both corners, on the final DEF or on CLOCK_DEF, extracted afresh unless CLOCK_SPEF
# names the parasitics
CLOCK_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_SPEF ?=
CLOCK_REPORT = $(FLOW_REPORTS)/clock_$${corner}$(if $(CLOCK_SPEF),_spef).txt
clock-report:
	for corner in SS FF; do \
		CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) \
			openroad -no_init -exit $(PROJECT_DIR)/scripts/clock_report.tcl > $(CLOCK_REPORT) 2>&1; status=$$?; \
		grep -E '^(clk_|tap |PASS|FAIL|[0-9]+ failures)' $(CLOCK_REPORT); \
		[ $$status -eq 0 ] || failed=1; \
	done; exit $${failed:-0}

define route_image
QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1)/6_final.def IMAGE_PNG=$(FLOW_WORK)/ivanhoe_tre_$(2)_routed.png \
	IMAGE_RESOLUTION=0.4 IMAGE_SUPPLY=false IMAGE_WIRES=true \
	openroad -no_init -exit $(FLOW_DIR)/image.tcl > $(FLOW_WORK)/route_image_$(2).log 2>&1
endef

route-image:
	$(call route_image,$(FLOW_RESULTS),$(FLOW_VARIANT))

# ECO on the routed layout of FLOW_VARIANT, kept as a variant of its own, with ECO_SETUP_MARGIN (ps) to aim for
ECO_VARIANT ?= $(FLOW_VARIANT)-eco
ECO_SETUP_MARGIN ?= 0
ECO_RESULTS = $(FLOW_WORK)/results/asap7/ivanhoe_tre/$(ECO_VARIANT)

eco:
	mkdir -p $(ECO_RESULTS)
	for kind in odb sdc spef; do cp $(FLOW_RESULTS)/6_final.$$kind $(ECO_RESULTS)/6_eco_start.$$kind; done
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl \
		RUN_LOG_NAME_STEM=6_eco
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	$(call route_image,$(ECO_RESULTS),$(ECO_VARIANT))
