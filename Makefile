RTL := $(sort $(wildcard rtl/*.sv))

# LANES on the command line overrides the top's default
LANES ?=

.PHONY: synth synth-equiv
synth: build/synth/ivanhoe_tre.v

include tools/tools.mk
include tools/reset_sim.mk
include tools/scan_sim.mk
include tools/drop_counter.mk
include tools/fast_equiv.mk
include tools/latency_sim.mk
include tools/lp_clock_sim.mk
include flow/flow.mk
include flow/views.mk
include flow/eco1.mk
include flow/fast.mk
include flow/lp.mk

# own checks on the synthesized netlist
.PHONY: check-netlist
check-netlist: build/synth/ivanhoe_tre.v
	python3 scripts/vt_mix.py build/synth/ivanhoe_tre.v
	python3 scripts/broadcast_depth.py build/synth/ivanhoe_tre.v

# continuous integration: the function checks of sign-off, the netlist checks and the flow as far as it goes
SIGNOFF_CONFIG := signoff/ivanhoe_tre.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow ci-early ci-eco1 ci-fast ci-lp
# each step in a make of its own, so that every step sees the files that the steps before it wrote
ci:
	$(MAKE) ci-function
	$(MAKE) check-netlist reset-sim
	$(MAKE) ci-flow
	$(MAKE) ci-early
	$(MAKE) check-placed
	$(MAKE) ci-layout
	$(MAKE) ci-equiv
	$(MAKE) ci-eco1
	$(MAKE) ci-fast
	$(MAKE) ci-lp

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j 8 --out build/signoff/function

ci-flow: build/synth/ivanhoe_tre.v
	$(MAKE) floorplan place check-floorplan cts route final

# the routed database against the router's markers and slack, and sign-off's placement, macro, grid and
# routing checks, which find illegal macros, unconnected supplies and unrouted nets
ci-layout: path-groups
	python3 scripts/flow_gate.py $(FLOW_WORK)/logs/asap7/ivanhoe_tre/$(FLOW_VARIANT) --until final
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing --out build/signoff/layout

# the final netlist against the RTL (final-equiv), and sign-off's equivalence of it with the synthesized one
ci-equiv:
	$(MAKE) final-equiv
	signoff run $(SIGNOFF_CONFIG) --only equiv --out build/signoff/equiv

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

# release 1.1: the patched sources, the unit test, the ECO on the routed layout that ci-flow made, the flow gate,
# sign-off's function, frozen and layout checks on the ECO, and the equivalence of its netlist with the RTL
ci-eco1:
	$(MAKE) eco1-synth drop-counter-test
	$(MAKE) eco1-layout
	$(MAKE) eco1-flow-gate
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,frozen,placement,macros,grid,routing -j 8 \
	    --out build/signoff/eco1_ci
	$(MAKE) eco1-final-equiv

# release 2.0: the grade's sources and synthesis, sign-off's lock, design and bench checks on it, the latency
# check against release 1.1, then the grade's flow through detailed routing with its flow gate, floorplan check,
# early sign-off and final-netlist equivalence
ci-fast:
	$(MAKE) fast-synth
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/fast_function
	$(MAKE) fast-latency fast-latency-bad
	$(MAKE) fast-flow
	$(MAKE) fast-flow-gate fast-check-floorplan
	$(MAKE) fast-early
	$(MAKE) fast-final-equiv

# release 1.2: the build's sources and synthesis, sign-off's lock, design and bench checks on it, the latency check
# against release 1.1 and the memory-clock checker with its faulty copies, then the build's flow through detailed
# routing with its flow gate, floorplan check, early sign-off and final-netlist equivalence
ci-lp:
	$(MAKE) lp-synth
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/lp_function
	$(MAKE) lp-latency lp-memory-clocks lp-memory-clocks-bad
	$(MAKE) lp-flow
	$(MAKE) lp-flow-gate lp-check-floorplan
	$(MAKE) lp-early
	$(MAKE) lp-final-equiv

# own checks on the placed design
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: check-placed check-clock-gates path-groups ir-sources
check-placed: check-clock-gates scan-sim

check-clock-gates:
	SCAN_DEF=$(PLACED_DEF) openroad -no_init -exit scripts/scan_clock_gates.tcl

# the stall and broadcast groups on the routed layout with its parasitics, one corner per session
path-groups:
	for corner in slow fast; do \
	    PATH_GROUPS_DEF=$(FLOW_RESULTS)/6_final.def PATH_GROUPS_SPEF=$(FLOW_RESULTS)/6_final.spef \
	        PATH_GROUPS_CORNER=$$corner openroad -no_init -exit scripts/path_groups.tcl || exit 1; \
	done

# the IR feed points follow the M7 straps of the floorplan
ir-sources:
	python3 scripts/ir_sources.py $(PLACED_DEF)

# sign-off from a clean checkout: every stage to GDS, the views, the sign-off command and the own scripts, for
# release 1.0, the release 1.1 ECO on its layout, the release 2.0 grade and the release 1.2 low-power build
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

.PHONY: signoff signoff-own final-vt-mix final-flow-gate final-clock-gates final-scan-sim final-clock-report
SIGNOFF_OWN_CHECKS = check-floorplan check-netlist reset-sim final-equiv final-vt-mix final-flow-gate \
	final-clock-gates final-scan-sim path-groups final-clock-report views views-checks
ECO1_SIGNOFF_CONFIG := signoff/ivanhoe_tre_eco1.toml
ECO1_OWN_CHECKS = drop-counter-test eco1-check-floorplan eco1-check-netlist eco1-reset-sim eco1-final-equiv \
	eco1-vt-mix eco1-flow-gate eco1-clock-gates eco1-scan-sim eco1-path-groups eco1-clock-report eco1-views \
	eco1-views-checks
FAST_OWN_CHECKS = fast-check-floorplan fast-check-netlist fast-reset-sim fast-final-equiv fast-equiv-release11 \
	fast-latency fast-latency-bad fast-vt-mix fast-flow-gate fast-early fast-clock-gates fast-scan-sim \
	fast-path-groups fast-clock-report fast-views fast-views-checks
LP_OWN_CHECKS = lp-check-floorplan lp-check-netlist lp-reset-sim lp-final-equiv lp-latency lp-memory-clocks \
	lp-memory-clocks-bad lp-vt-mix lp-flow-gate lp-early lp-clock-gates lp-scan-sim lp-path-groups lp-clock-report \
	lp-views lp-views-checks
SIGNOFF_CHECKS_DIR = build/checks/signoff

# Every own check runs after a failed sign-off too. The target fails unless the command printed SIGNOFF PASS
# on all four configurations and every own check passed, and it ends with one line for each.
signoff: build/synth/ivanhoe_tre.v
	$(MAKE) floorplan place check-floorplan cts route final views
	rm -rf $(SIGNOFF_CHECKS_DIR)
	mkdir -p $(SIGNOFF_CHECKS_DIR)
	signoff run $(SIGNOFF_CONFIG) > build/signoff.log 2>&1; tail -n 30 build/signoff.log
	$(MAKE) eco1-synth
	$(MAKE) eco1-layout eco1-views
	signoff run $(ECO1_SIGNOFF_CONFIG) > build/signoff_eco1.log 2>&1; tail -n 30 build/signoff_eco1.log
	$(MAKE) fast-flow
	$(MAKE) fast-views
	signoff run $(FAST_SIGNOFF_CONFIG) > build/signoff_fast.log 2>&1; tail -n 30 build/signoff_fast.log
	$(MAKE) lp-flow
	$(MAKE) lp-views
	signoff run $(LP_SIGNOFF_CONFIG) > build/signoff_lp.log 2>&1; tail -n 30 build/signoff_lp.log
	$(MAKE) signoff-own

signoff-own:
	mkdir -p $(SIGNOFF_CHECKS_DIR)
	for check in $(SIGNOFF_OWN_CHECKS) $(ECO1_OWN_CHECKS) $(FAST_OWN_CHECKS) $(LP_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(SIGNOFF_CHECKS_DIR)/$$check.log 2>&1; \
	    echo $$? > $(SIGNOFF_CHECKS_DIR)/$$check.status; \
	done
	@failed=0; \
	echo "summary of make signoff"; \
	for run in signoff:release-1.0 signoff_eco1:release-1.1 signoff_fast:release-2.0 signoff_lp:release-1.2; do \
	    log=build/$${run%%:*}.log; \
	    verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $$log 2>/dev/null | tail -n 1); \
	    case "$$verdict" in \
	        "SIGNOFF PASS"*) echo "  PASS  signoff command, $${run#*:}";; \
	        *) echo "  FAIL  signoff command, $${run#*:}: $${verdict:-no verdict in $$log}"; failed=1;; \
	    esac; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS) $(ECO1_OWN_CHECKS) $(FAST_OWN_CHECKS) $(LP_OWN_CHECKS); do \
	    if [ "$$(cat $(SIGNOFF_CHECKS_DIR)/$$check.status 2>/dev/null)" = 0 ]; then \
	        echo "  PASS  $$check"; \
	    else \
	        echo "  FAIL  $$check ($(SIGNOFF_CHECKS_DIR)/$$check.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

final-vt-mix:
	python3 scripts/vt_mix.py $(FINAL_DEF)

final-flow-gate:
	python3 scripts/flow_gate.py $(FLOW_WORK)/logs/asap7/ivanhoe_tre/$(FLOW_VARIANT) --until final

final-clock-gates:
	SCAN_DEF=$(FINAL_DEF) openroad -no_init -exit scripts/scan_clock_gates.tcl

final-scan-sim:
	$(MAKE) scan-sim SCAN_DEF=$(FINAL_DEF)

final-clock-report:
	$(MAKE) clock-report CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF)

# the README's layout picture, from the final DEF
.PHONY: layout-picture
layout-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=doc/layout.png IMAGE_RESOLUTION=0.55 \
	    IMAGE_SUPPLY=false IMAGE_WIRES=true openroad -no_init -exit flow/image.tcl > build/layout_picture.log 2>&1
