# release 3.0: the compact derivative, a new layout of release 1.2's netlist in 85% of release 1.0's area
# The sources and the synthesized netlist are release 1.2's. Releases 1.0, 1.1, 2.0 and 1.2 keep their settings.
COMPACT_DIR := build/compact
COMPACT_CONFIG := flow/config_compact.mk
COMPACT_VARIANT := compact
COMPACT_FLOW_CORES := 6
COMPACT_RESULTS = $(FLOW_WORK)/results/asap7/ivanhoe_tre/$(COMPACT_VARIANT)
COMPACT_REPORTS = $(FLOW_WORK)/reports/asap7/ivanhoe_tre/$(COMPACT_VARIANT)
COMPACT_LOGS = $(FLOW_WORK)/logs/asap7/ivanhoe_tre/$(COMPACT_VARIANT)
COMPACT_FLOW = FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_NETLIST=$(LP_DIR)/synth/ivanhoe_tre.v FLOW_SDC=$(LP_SDC) \
	FLOW_CONFIG=$(COMPACT_CONFIG) FLOW_CORES=$(COMPACT_FLOW_CORES)

.PHONY: compact-flow compact-floorplan compact-place compact-cts compact-route compact-final

# the layout, every stage to GDS
compact-flow: lp-synth
	$(MAKE) floorplan place cts route final $(COMPACT_FLOW)

# single stages, each from the database that the stage before it saved
compact-floorplan: lp-synth
	$(MAKE) floorplan $(COMPACT_FLOW)

compact-place compact-cts compact-route compact-final: compact-%:
	$(MAKE) $* $(COMPACT_FLOW)

# release 1.2's constraints with the timing of the spare clock gates, for the views and the own timing checks
COMPACT_SDC := $(COMPACT_DIR)/ivanhoe_tre.sdc
$(COMPACT_SDC): $(LP_SDC) constraints/ivanhoe_tre_spares.sdc
	mkdir -p $(@D)
	cat $^ > $@

# hand-off views: a new abstract and outline, with release 1.0's pin order
COMPACT_VIEWS = $(COMPACT_DIR)/views
COMPACT_FINAL_DEF = $(COMPACT_RESULTS)/6_final.def
COMPACT_FINAL_SPEF = $(COMPACT_RESULTS)/6_final.spef
COMPACT_PINS := doc/ivanhoe_tre_compact.pins
COMPACT_VIEWS_FLOW = FLOW_VARIANT=$(COMPACT_VARIANT) VIEWS_DIR=$(COMPACT_VIEWS) VIEWS_SDC=$(COMPACT_SDC) \
	VIEWS_PINS=$(COMPACT_PINS)

.PHONY: compact-views compact-views-checks
# the pin positions are new, and the edge and order of every pin are release 1.0's
compact-views: $(COMPACT_SDC)
	$(MAKE) views $(COMPACT_VIEWS_FLOW)
	cmp $(COMPACT_PINS) $(COMPACT_VIEWS)/ivanhoe_tre.pins
	awk '!/^#/ { print $$1, $$2 }' doc/ivanhoe_tre.pins > $(COMPACT_VIEWS)/order_release_1.0.txt
	awk '!/^#/ { print $$1, $$2 }' $(COMPACT_PINS) > $(COMPACT_VIEWS)/order.txt
	diff $(COMPACT_VIEWS)/order_release_1.0.txt $(COMPACT_VIEWS)/order.txt
	echo "pin order: $$(wc -l < $(COMPACT_VIEWS)/order.txt) pins, edges and order equal to release 1.0's"

compact-views-checks: $(COMPACT_SDC)
	$(MAKE) views-checks $(COMPACT_VIEWS_FLOW)

# the own checks of release 1.2, repeated on the derivative's layout
# Its utilization at the floorplan follows from the area goal and is held to at most 75%. The spare cells have a
# check of their own, which also holds the final layout's spares to the places that the floorplan gave them.
COMPACT_UTILIZATION_MAX = 75
define compact_check_stage
mkdir -p $(COMPACT_REPORTS)
CHECK_CONFIG=$(COMPACT_CONFIG) CHECK_UTILIZATION_MAX=$(COMPACT_UTILIZATION_MAX) CHECK_STAGE=$(1) \
	CHECK_DEF=$(COMPACT_RESULTS)/$(2) openroad -no_init -exit scripts/check_floorplan.tcl \
	> $(COMPACT_REPORTS)/check_$(1).txt 2>&1; status=$$?; \
	grep -E '^(FAIL|[0-9]+ failures)|utilization' $(COMPACT_REPORTS)/check_$(1).txt; [ $$status = 0 ]
endef

define compact_check_spares
mkdir -p $(COMPACT_REPORTS)
$(if $(3),CHECK_SPARE_REFERENCE=$(3)) CHECK_CONFIG=$(COMPACT_CONFIG) CHECK_STAGE=$(1) CHECK_DEF=$(2) \
	openroad -no_init -exit scripts/check_spares.tcl > $(COMPACT_REPORTS)/check_spares_$(1).txt 2>&1; status=$$?; \
	grep -E '^(FAIL|INFO|[0-9]+ failures)' $(COMPACT_REPORTS)/check_spares_$(1).txt; [ $$status = 0 ]
endef

.PHONY: compact-check-floorplan compact-reset-sim compact-vt-mix compact-flow-gate \
	compact-clock-gates compact-scan-sim compact-path-groups compact-clock-report compact-early compact-ir-sources

compact-check-floorplan:
	$(call compact_check_stage,floorplan,2_floorplan.def)
	$(call compact_check_stage,place,3_place.def)
	$(call compact_check_spares,floorplan,$(COMPACT_RESULTS)/2_floorplan.def)
	$(call compact_check_spares,place,$(COMPACT_RESULTS)/3_place.def)

.PHONY: compact-check-final compact-check-spares-bad
compact-check-final:
	$(call compact_check_spares,final,$(COMPACT_FINAL_DEF),$(COMPACT_RESULTS)/2_floorplan.def)

# Release 1.2's placement holds no spare cell, so the spare check must fail on it, and fail in every rule that
# counts, ties or places spares rather than stop early.
compact-check-spares-bad:
	mkdir -p $(COMPACT_REPORTS)
	CHECK_CONFIG=$(COMPACT_CONFIG) CHECK_STAGE=place CHECK_DEF=$(LP_RESULTS)/3_place.def \
	    openroad -no_init -exit scripts/check_spares.tcl > $(COMPACT_REPORTS)/check_spares_bad.txt 2>&1; \
	    status=$$?; grep -E '^FAIL|^[0-9]+ failures' $(COMPACT_REPORTS)/check_spares_bad.txt; \
	    if [ $$status -eq 0 ]; then echo "FAIL  the spare check passed a placement without spare cells"; exit 1; fi; \
	    grep -q '^FAIL  0 spare clusters' $(COMPACT_REPORTS)/check_spares_bad.txt && \
	    grep -qE '^[0-9]+ failures' $(COMPACT_REPORTS)/check_spares_bad.txt || \
	    { echo "FAIL  the spare check stopped before its end"; exit 1; }
	@echo "PASS  the spare check fails a placement without spare cells"


compact-reset-sim: $(LP_SRC)/.patched
	$(MAKE) reset-sim RESET_DIR=$(COMPACT_DIR)/reset RESET_RTL="$(filter-out %/clock_gate.sv,$(LP_RTL))" \
	    RESET_NETLIST=$(COMPACT_RESULTS)/6_final.v

compact-vt-mix:
	python3 scripts/vt_mix.py $(COMPACT_FINAL_DEF)

compact-flow-gate:
	python3 scripts/flow_gate.py $(COMPACT_LOGS) --until final

compact-clock-gates:
	SCAN_DEF=$(COMPACT_FINAL_DEF) openroad -no_init -exit scripts/scan_clock_gates.tcl

compact-scan-sim:
	$(MAKE) scan-sim SCAN_DEF=$(COMPACT_FINAL_DEF) SCAN_DIR=$(COMPACT_DIR)/scan

compact-path-groups: $(COMPACT_SDC)
	$(MAKE) path-groups FLOW_VARIANT=$(COMPACT_VARIANT) PATH_GROUPS_SDC=$(abspath $(COMPACT_SDC))

compact-clock-report: $(COMPACT_SDC)
	$(MAKE) clock-report FLOW_VARIANT=$(COMPACT_VARIANT) CLOCK_DEF=$(COMPACT_FINAL_DEF) \
	    CLOCK_SPEF=$(COMPACT_FINAL_SPEF) CLOCK_SDC=$(abspath $(COMPACT_SDC))

COMPACT_SIGNOFF_CONFIG := signoff/ivanhoe_tre_compact.toml
compact-early:
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_RESULTS)/3_place.def --out build/signoff/compact_early

# the IR feed points under the modem's M8 straps, from the new outline's M7 straps
compact-ir-sources:
	python3 scripts/ir_sources.py $(COMPACT_RESULTS)/3_place.def signoff/ivanhoe_tre_compact.power.toml

# the region areas of release 1.2's placement at the new density, and the derivative's own
.PHONY: compact-region-areas
compact-region-areas:
	python3 scripts/region_areas.py $(LP_RESULTS)/3_place.def 0.72 0.75
	python3 scripts/region_areas.py $(COMPACT_RESULTS)/3_place.def 0.72 0.75

# failing and near endpoints at SS by cause and path group, on the final layout with its parasitics
.PHONY: compact-causes
compact-causes: $(COMPACT_SDC)
	$(call path_causes,$(COMPACT_FINAL_DEF),$(COMPACT_FINAL_SPEF),$(COMPACT_DIR)/causes/final.txt,$(CAUSES_SLACK),$(COMPACT_SDC))

# the README's picture of the derivative's layout, and a picture of its placement by region
.PHONY: compact-layout-picture compact-unit-map
compact-layout-picture:
	mkdir -p $(COMPACT_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(COMPACT_FINAL_DEF) IMAGE_PNG=doc/layout_compact.png IMAGE_RESOLUTION=0.55 \
	    IMAGE_SUPPLY=false IMAGE_WIRES=true openroad -no_init -exit flow/image.tcl > $(COMPACT_DIR)/layout_picture.log 2>&1

compact-unit-map:
	python3 scripts/unit_map.py $(COMPACT_RESULTS)/3_place.def doc/units_compact.png 3

# checks of release 1.2's RTL, which is the derivative's: the latency check against release 1.1, the memory-clock
# checker with its faulty copies and the slot count at every run start with its faulty copies
.PHONY: compact-latency compact-memory-clocks compact-slot-start
compact-latency:
	$(MAKE) lp-latency

compact-memory-clocks:
	$(MAKE) lp-memory-clocks lp-memory-clocks-bad

compact-slot-start:
	$(MAKE) lp-slot-start SLOT_START_DESIGN=designs/ivanhoe_tre_compact.json SLOT_START_DIR=$(COMPACT_DIR)/slot_start

# continuous integration of release 3.0: the sources and synthesis of release 1.2, sign-off's lock, design and bench
# checks, the RTL checks above, then the flow through detailed routing with its flow gate, floorplan check, early
# sign-off and final-netlist equivalence
.PHONY: ci-compact
ci-compact:
	$(MAKE) lp-synth
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock,design,bench -j 6 --out build/signoff/compact_function
	$(MAKE) compact-latency compact-memory-clocks compact-slot-start
	$(MAKE) compact-flow
	$(MAKE) compact-flow-gate compact-check-floorplan compact-memory-clocks-netlist
	$(MAKE) compact-early
	$(MAKE) compact-final-equiv

COMPACT_OWN_CHECKS = compact-check-floorplan compact-check-final compact-check-spares-bad lp-check-netlist compact-reset-sim compact-final-equiv compact-latency \
	compact-memory-clocks compact-memory-clocks-netlist compact-slot-start compact-vt-mix compact-flow-gate compact-early compact-clock-gates \
	compact-scan-sim compact-path-groups compact-clock-report compact-views compact-views-checks
