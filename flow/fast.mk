# release 2.0: the 1.536 GHz speed grade, a new layout of release 1.1's function
# The grade's sources are a copy of rtl/ and tb/ with the release 1.1 patches, then the grade's own patch and its
# new module files from fast/. Releases 1.0 and 1.1 keep their sources, constraints and settings.
FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCH := $(wildcard fast/fast_rtl.patch)
FAST_MODULES := $(sort $(wildcard fast/rtl/*.sv))
FAST_RTL = $(addprefix $(FAST_SRC)/,$(RTL)) $(addprefix $(FAST_SRC)/rtl/,$(notdir $(FAST_MODULES)))
FAST_SDC := constraints/ivanhoe_tre_fast.sdc
FAST_CONFIG := flow/config_fast.mk
FAST_VARIANT := fast
FAST_RESULTS = $(FLOW_WORK)/results/asap7/ivanhoe_tre/$(FAST_VARIANT)
FAST_REPORTS = $(FLOW_WORK)/reports/asap7/ivanhoe_tre/$(FAST_VARIANT)
FAST_LOGS = $(FLOW_WORK)/logs/asap7/ivanhoe_tre/$(FAST_VARIANT)
FAST_FLOW = FLOW_VARIANT=$(FAST_VARIANT) FLOW_NETLIST=$(FAST_DIR)/synth/ivanhoe_tre.v FLOW_SDC=$(FAST_SDC) \
	FLOW_CONFIG=$(FAST_CONFIG)

.PHONY: fast-sources fast-synth fast-trial fast-flow

fast-sources: $(FAST_SRC)/.patched

$(FAST_SRC)/.patched: $(RTL) $(wildcard tb/*.sv tb/models/*.sv) $(ECO1_PATCHES) $(FAST_PATCH) $(FAST_MODULES)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r rtl tb $(FAST_SRC)/
	for patch in $(ECO1_PATCHES) $(FAST_PATCH); do patch -p1 -s -d $(FAST_SRC) < $$patch || exit 1; done
	$(if $(FAST_MODULES),cp $(FAST_MODULES) $(FAST_SRC)/rtl/)
	touch $@

fast-synth: $(FAST_SRC)/.patched
	$(MAKE) $(FAST_DIR)/synth/ivanhoe_tre.v RTL="$(FAST_RTL)" SYNTH_DIR=$(FAST_DIR)/synth SYNTH_SDC=$(FAST_SDC)

# the trial: release 1.1's netlist laid out at the grade's period with release 1.0's scripts, through the tree
FAST_TRIAL_FLOW = FLOW_VARIANT=fast-trial FLOW_NETLIST=$(ECO1_DIR)/synth/ivanhoe_tre.v FLOW_SDC=$(FAST_SDC) \
	FLOW_CONFIG=$(FAST_CONFIG)

fast-trial: eco1-synth
	$(MAKE) floorplan place cts $(FAST_TRIAL_FLOW)

# the grade's layout, every stage to GDS
fast-flow: fast-synth
	$(MAKE) floorplan place cts route final $(FAST_FLOW)

# hand-off views of the grade, with the abstract and pin order of release 1.0
FAST_VIEWS = $(FAST_DIR)/views
FAST_FINAL_DEF = $(FAST_RESULTS)/6_final.def
FAST_FINAL_SPEF = $(FAST_RESULTS)/6_final.spef
FAST_VIEWS_FLOW = FLOW_VARIANT=$(FAST_VARIANT) VIEWS_DIR=$(FAST_VIEWS) VIEWS_SDC=$(FAST_SDC)

.PHONY: fast-views fast-views-checks
fast-views:
	$(MAKE) views $(FAST_VIEWS_FLOW)
	cmp build/views/ivanhoe_tre.lef $(FAST_VIEWS)/ivanhoe_tre.lef
	cmp doc/ivanhoe_tre.pins $(FAST_VIEWS)/ivanhoe_tre.pins

fast-views-checks:
	$(MAKE) views-checks $(FAST_VIEWS_FLOW)

# the own checks of release 1.0, repeated on the grade's sources and layout
# The grade's utilization follows from its netlist in the fixed outline. Its settings state it, and the
# floorplan check holds it to at most 70%.
FAST_UTILIZATION_MAX = 70
define fast_check_stage
mkdir -p $(FAST_REPORTS)
CHECK_CONFIG=$(FAST_CONFIG) CHECK_UTILIZATION_MAX=$(FAST_UTILIZATION_MAX) CHECK_STAGE=$(1) CHECK_DEF=$(FAST_RESULTS)/$(2) \
	openroad -no_init -exit scripts/check_floorplan.tcl > $(FAST_REPORTS)/check_$(1).txt 2>&1; status=$$?; \
	grep -E '^(FAIL|[0-9]+ failures)|utilization' $(FAST_REPORTS)/check_$(1).txt; exit $$status
endef

.PHONY: fast-check-floorplan fast-check-netlist fast-reset-sim fast-final-equiv fast-vt-mix fast-flow-gate \
	fast-clock-gates fast-scan-sim fast-path-groups fast-clock-report fast-early

fast-check-floorplan:
	$(call fast_check_stage,floorplan,2_floorplan.def)
	$(call fast_check_stage,place,3_place.def)

fast-check-netlist:
	python3 scripts/vt_mix.py $(FAST_DIR)/synth/ivanhoe_tre.v
	python3 scripts/broadcast_depth.py $(FAST_DIR)/synth/ivanhoe_tre.v

fast-reset-sim: $(FAST_SRC)/.patched
	$(MAKE) reset-sim RESET_DIR=$(FAST_DIR)/reset RESET_RTL="$(filter-out %/clock_gate.sv,$(FAST_RTL))" \
	    RESET_NETLIST=$(FAST_RESULTS)/6_final.v

fast-final-equiv: $(FAST_SRC)/.patched
	$(MAKE) final-equiv RTL="$(FAST_RTL)" SYNTH_DIR=$(FAST_DIR)/synth FLOW_VARIANT=$(FAST_VARIANT) \
	    FINAL_EQUIV_DIR=$(FAST_DIR)/equiv_final

fast-vt-mix:
	python3 scripts/vt_mix.py $(FAST_FINAL_DEF)

fast-flow-gate:
	python3 scripts/flow_gate.py $(FAST_LOGS) --until final

fast-clock-gates:
	SCAN_DEF=$(FAST_FINAL_DEF) openroad -no_init -exit scripts/scan_clock_gates.tcl

fast-scan-sim:
	$(MAKE) scan-sim SCAN_DEF=$(FAST_FINAL_DEF) SCAN_DIR=$(FAST_DIR)/scan

fast-path-groups:
	$(MAKE) path-groups FLOW_VARIANT=$(FAST_VARIANT) PATH_GROUPS_SDC=$(abspath $(FAST_SDC))

fast-clock-report:
	$(MAKE) clock-report FLOW_VARIANT=$(FAST_VARIANT) CLOCK_DEF=$(FAST_FINAL_DEF) CLOCK_SPEF=$(FAST_FINAL_SPEF) \
	    CLOCK_SDC=$(abspath $(FAST_SDC))

FAST_SIGNOFF_CONFIG := signoff/ivanhoe_tre_fast.toml
fast-early:
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_RESULTS)/3_place.def --out build/signoff/fast_early

# failing and near endpoints at SS by cause and path group: the trial after its clock tree, with placement
# parasitics, and the grade's final layout with its parasitics
CAUSES_SLACK ?= 30
FAST_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/ivanhoe_tre/fast-trial
define path_causes
mkdir -p $(dir $(3))
CAUSES_DEF=$(1) CAUSES_SPEF=$(2) CAUSES_SDC=$(if $(5),$(5),$(FAST_SDC)) CAUSES_REPORT=$(3) CAUSES_SLACK=$(4) \
	openroad -no_init -threads 4 -exit scripts/path_causes.tcl > $(3:.txt=.log) 2>&1
python3 scripts/path_causes.py $(3) > $(3:.txt=.rpt)
cat $(3:.txt=.rpt)
endef

.PHONY: fast-trial-causes fast-causes
fast-trial-causes:
	$(call path_causes,$(FAST_TRIAL_RESULTS)/4_cts.def,,$(FAST_DIR)/causes/trial_cts.txt,$(CAUSES_SLACK))

fast-causes:
	$(call path_causes,$(FAST_FINAL_DEF),$(FAST_FINAL_SPEF),$(FAST_DIR)/causes/final.txt,$(CAUSES_SLACK))

# the README's picture of the grade's layout, from its final DEF
.PHONY: fast-layout-picture
fast-layout-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FAST_FINAL_DEF) IMAGE_PNG=doc/layout_fast.png IMAGE_RESOLUTION=0.55 \
	    IMAGE_SUPPLY=false IMAGE_WIRES=true openroad -no_init -exit flow/image.tcl > $(FAST_DIR)/layout_picture.log 2>&1
