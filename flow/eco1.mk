# release 1.1: a functional ECO on the routed layout of release 1.0
# The release 1.0 sources, flow and database stay as they are. The patches in eco/ are applied to a copy of
# rtl/ and tb/, and the copy is synthesized as the reference for equivalence.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_VARIANT := eco1
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/ivanhoe_tre/$(ECO1_VARIANT)
ECO1_REPORTS = $(FLOW_WORK)/reports/asap7/ivanhoe_tre/$(ECO1_VARIANT)
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/ivanhoe_tre/$(ECO1_VARIANT)

.PHONY: eco1-sources eco1-synth eco1-layout eco1

eco1-sources: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: $(RTL) $(wildcard tb/*.sv tb/models/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

eco1-synth: $(ECO1_SRC)/.patched
	$(MAKE) $(ECO1_DIR)/synth/ivanhoe_tre.v RTL="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_DIR)/synth

# the ECO on the release 1.0 database, then the flow's final report and GDS merge on the result
eco1-layout:
	test -s $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(ECO1_RESULTS)
	for kind in odb sdc spef def; do cp $(FLOW_RESULTS)/6_final.$$kind $(ECO1_RESULTS)/6_eco_start.$$kind; done
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/eco1.tcl RUN_LOG_NAME_STEM=6_eco1
	test -s $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-gds
	$(call route_image,$(ECO1_RESULTS),$(ECO1_VARIANT))

eco1: eco1-synth
	$(MAKE) eco1-layout

# equivalence of the ECO's final netlist with the patched RTL, split at the folded netlist as for release 1.0
# The hints end with the synthesized patched RTL, which stands in for the netlist the layout started from.
.PHONY: eco1-final-equiv
eco1-final-equiv: $(ECO1_SRC)/.patched
	$(MAKE) final-equiv RTL="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_DIR)/synth FLOW_VARIANT=$(ECO1_VARIANT) \
	    FINAL_EQUIV_DIR=$(ECO1_DIR)/equiv_final FINAL_EQUIV_SYNTH=$(ECO1_DIR)/synth/ivanhoe_tre.v

# hand-off views of the ECO layout, beside those of release 1.0
ECO1_VIEWS = $(ECO1_DIR)/views
ECO1_FINAL_DEF = $(ECO1_RESULTS)/6_final.def
ECO1_FINAL_SPEF = $(ECO1_RESULTS)/6_final.spef

.PHONY: eco1-views eco1-views-checks
# The ECO keeps the abstract and the pin order of release 1.0. Its constraints are written by OpenROAD, whose
# timer sign-off shares: on the ECO layout the router's timer took a reference pin 1.1 ps from the one that
# sign-off's timer takes, which failed the constraints check on 216 port slacks at SS (eco-1).
ECO1_VIEWS_SDC_EXE := openroad

eco1-views:
	$(MAKE) views FLOW_VARIANT=$(ECO1_VARIANT) VIEWS_DIR=$(ECO1_VIEWS) VIEWS_SDC_EXE=$(ECO1_VIEWS_SDC_EXE)
	cmp build/views/ivanhoe_tre.lef $(ECO1_VIEWS)/ivanhoe_tre.lef
	cmp build/views/ivanhoe_tre.pins $(ECO1_VIEWS)/ivanhoe_tre.pins

eco1-views-checks:
	$(MAKE) views-checks FLOW_VARIANT=$(ECO1_VARIANT) VIEWS_DIR=$(ECO1_VIEWS) VIEWS_SDC_EXE=$(ECO1_VIEWS_SDC_EXE)

# the own checks of release 1.0, repeated on the patched sources and the ECO layout
# The ECO has no floorplan or placement stage of its own, so the floorplan check reads its final DEF with the
# checks of the placed stage.
.PHONY: eco1-check-floorplan eco1-check-netlist eco1-reset-sim eco1-vt-mix eco1-flow-gate eco1-clock-gates \
	eco1-scan-sim eco1-path-groups eco1-clock-report

eco1-check-floorplan:
	mkdir -p $(ECO1_REPORTS)
	CHECK_STAGE=place CHECK_DEF=$(ECO1_FINAL_DEF) openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(ECO1_REPORTS)/check_final.txt 2>&1; status=$$?; \
	    grep -E '^(FAIL|[0-9]+ failures)' $(ECO1_REPORTS)/check_final.txt; exit $$status

eco1-check-netlist:
	python3 scripts/vt_mix.py $(ECO1_DIR)/synth/ivanhoe_tre.v
	python3 scripts/broadcast_depth.py $(ECO1_DIR)/synth/ivanhoe_tre.v

eco1-reset-sim: $(ECO1_SRC)/.patched
	$(MAKE) reset-sim RESET_DIR=$(ECO1_DIR)/reset RESET_RTL="$(filter-out %/clock_gate.sv,$(ECO1_RTL))" \
	    RESET_NETLIST=$(ECO1_RESULTS)/6_final.v

eco1-vt-mix:
	python3 scripts/vt_mix.py $(ECO1_FINAL_DEF)

eco1-flow-gate:
	python3 scripts/flow_gate.py $(ECO1_LOGS) --until final --eco-log $(ECO1_LOGS)/6_eco1.log

eco1-clock-gates:
	SCAN_DEF=$(ECO1_FINAL_DEF) openroad -no_init -exit scripts/scan_clock_gates.tcl

eco1-scan-sim:
	$(MAKE) scan-sim SCAN_DEF=$(ECO1_FINAL_DEF) SCAN_DIR=$(ECO1_DIR)/scan

eco1-path-groups:
	$(MAKE) path-groups FLOW_VARIANT=$(ECO1_VARIANT)

eco1-clock-report:
	$(MAKE) clock-report FLOW_VARIANT=$(ECO1_VARIANT) CLOCK_DEF=$(ECO1_FINAL_DEF) CLOCK_SPEF=$(ECO1_FINAL_SPEF)
