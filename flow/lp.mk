# release 1.2: the low-power build, a new layout of release 1.1's function at 709 ps
# The sources are a copy of rtl/ and tb/ with the release 1.1 patches, then the build's own patch from lp/.
# Releases 1.0, 1.1 and 2.0 keep their sources, constraints and settings.
LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := $(wildcard lp/lp_rtl.patch)
LP_RTL = $(addprefix $(LP_SRC)/,$(RTL))
LP_SDC := constraints/ivanhoe_tre.sdc
LP_CONFIG := flow/config_lp.mk
LP_VARIANT := lp
LP_RESULTS = $(FLOW_WORK)/results/asap7/ivanhoe_tre/$(LP_VARIANT)
LP_REPORTS = $(FLOW_WORK)/reports/asap7/ivanhoe_tre/$(LP_VARIANT)
LP_LOGS = $(FLOW_WORK)/logs/asap7/ivanhoe_tre/$(LP_VARIANT)
LP_FLOW = FLOW_VARIANT=$(LP_VARIANT) FLOW_NETLIST=$(LP_DIR)/synth/ivanhoe_tre.v FLOW_SDC=$(LP_SDC) \
	FLOW_CONFIG=$(LP_CONFIG)

.PHONY: lp-sources lp-synth lp-flow

lp-sources: $(LP_SRC)/.patched

$(LP_SRC)/.patched: $(RTL) $(wildcard tb/*.sv tb/models/*.sv) $(ECO1_PATCHES) $(LP_PATCH)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(ECO1_PATCHES) $(LP_PATCH); do patch -p1 -s -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

lp-synth: $(LP_SRC)/.patched
	$(MAKE) $(LP_DIR)/synth/ivanhoe_tre.v RTL="$(LP_RTL)" SYNTH_DIR=$(LP_DIR)/synth SYNTH_SDC=$(LP_SDC)

# the build's layout, every stage to GDS
lp-flow: lp-synth
	$(MAKE) floorplan place cts route final $(LP_FLOW)

# hand-off views, with the abstract and pin order of release 1.0
LP_VIEWS = $(LP_DIR)/views
LP_FINAL_DEF = $(LP_RESULTS)/6_final.def
LP_FINAL_SPEF = $(LP_RESULTS)/6_final.spef
LP_VIEWS_FLOW = FLOW_VARIANT=$(LP_VARIANT) VIEWS_DIR=$(LP_VIEWS) VIEWS_SDC=$(LP_SDC)

.PHONY: lp-views lp-views-checks
lp-views:
	$(MAKE) views $(LP_VIEWS_FLOW)
	cmp build/views/ivanhoe_tre.lef $(LP_VIEWS)/ivanhoe_tre.lef
	cmp doc/ivanhoe_tre.pins $(LP_VIEWS)/ivanhoe_tre.pins

lp-views-checks:
	$(MAKE) views-checks $(LP_VIEWS_FLOW)

# the own checks of release 1.0, repeated on the build's sources and layout
# The clock gates of the build add to release 1.1's netlist in the fixed outline. Its settings state the
# utilization, and the floorplan check holds it to at most 70%, as for the speed grade.
LP_UTILIZATION_MAX = 70
define lp_check_stage
mkdir -p $(LP_REPORTS)
CHECK_CONFIG=$(LP_CONFIG) CHECK_UTILIZATION_MAX=$(LP_UTILIZATION_MAX) CHECK_STAGE=$(1) CHECK_DEF=$(LP_RESULTS)/$(2) \
	openroad -no_init -exit scripts/check_floorplan.tcl > $(LP_REPORTS)/check_$(1).txt 2>&1; status=$$?; \
	grep -E '^(FAIL|[0-9]+ failures)|utilization' $(LP_REPORTS)/check_$(1).txt; exit $$status
endef

.PHONY: lp-check-floorplan lp-check-netlist lp-reset-sim lp-final-equiv lp-vt-mix lp-flow-gate \
	lp-clock-gates lp-scan-sim lp-path-groups lp-clock-report lp-early

lp-check-floorplan:
	$(call lp_check_stage,floorplan,2_floorplan.def)
	$(call lp_check_stage,place,3_place.def)

lp-check-netlist:
	python3 scripts/vt_mix.py $(LP_DIR)/synth/ivanhoe_tre.v
	python3 scripts/broadcast_depth.py $(LP_DIR)/synth/ivanhoe_tre.v

lp-reset-sim: $(LP_SRC)/.patched
	$(MAKE) reset-sim RESET_DIR=$(LP_DIR)/reset RESET_RTL="$(filter-out %/clock_gate.sv,$(LP_RTL))" \
	    RESET_NETLIST=$(LP_RESULTS)/6_final.v

lp-final-equiv: $(LP_SRC)/.patched
	$(MAKE) final-equiv RTL="$(LP_RTL)" SYNTH_DIR=$(LP_DIR)/synth FLOW_VARIANT=$(LP_VARIANT) \
	    FINAL_EQUIV_DIR=$(LP_DIR)/equiv_final

lp-vt-mix:
	python3 scripts/vt_mix.py $(LP_FINAL_DEF)

lp-flow-gate:
	python3 scripts/flow_gate.py $(LP_LOGS) --until final

lp-clock-gates:
	SCAN_DEF=$(LP_FINAL_DEF) openroad -no_init -exit scripts/scan_clock_gates.tcl

lp-scan-sim:
	$(MAKE) scan-sim SCAN_DEF=$(LP_FINAL_DEF) SCAN_DIR=$(LP_DIR)/scan

lp-path-groups:
	$(MAKE) path-groups FLOW_VARIANT=$(LP_VARIANT) PATH_GROUPS_SDC=$(abspath $(LP_SDC))

lp-clock-report:
	$(MAKE) clock-report FLOW_VARIANT=$(LP_VARIANT) CLOCK_DEF=$(LP_FINAL_DEF) CLOCK_SPEF=$(LP_FINAL_SPEF) \
	    CLOCK_SDC=$(abspath $(LP_SDC))

LP_SIGNOFF_CONFIG := signoff/ivanhoe_tre_lp.toml
lp-early:
	signoff run $(LP_SIGNOFF_CONFIG) --early $(LP_RESULTS)/3_place.def --out build/signoff/lp_early

# failing and near endpoints at SS by cause and path group, on the final layout with its parasitics
.PHONY: lp-causes
lp-causes:
	$(call path_causes,$(LP_FINAL_DEF),$(LP_FINAL_SPEF),$(LP_DIR)/causes/final.txt,$(CAUSES_SLACK),$(LP_SDC))

# the README's picture of the build's layout, from its final DEF
.PHONY: lp-layout-picture
lp-layout-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LP_FINAL_DEF) IMAGE_PNG=doc/layout_lp.png IMAGE_RESOLUTION=0.55 \
	    IMAGE_SUPPLY=false IMAGE_WIRES=true openroad -no_init -exit flow/image.tcl > $(LP_DIR)/layout_picture.log 2>&1
