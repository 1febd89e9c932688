RTL := $(sort $(wildcard rtl/*.sv))

# LANES on the command line overrides the top's default
LANES ?=

.PHONY: synth synth-equiv
synth: build/synth/ivanhoe_tre.v

include tools/tools.mk
include tools/reset_sim.mk
include tools/scan_sim.mk
include flow/flow.mk
include flow/views.mk

# own checks on the synthesized netlist
.PHONY: check-netlist
check-netlist: build/synth/ivanhoe_tre.v
	python3 scripts/vt_mix.py build/synth/ivanhoe_tre.v
	python3 scripts/broadcast_depth.py build/synth/ivanhoe_tre.v

# continuous integration: the function checks of sign-off, the netlist checks and the flow as far as it goes
SIGNOFF_CONFIG := signoff/ivanhoe_tre.toml
CI_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci ci-function ci-flow ci-early
ci: ci-function check-netlist reset-sim ci-flow ci-early check-placed

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/function

ci-flow: build/synth/ivanhoe_tre.v
	$(MAKE) floorplan place check-floorplan

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

# own checks on the placed design
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: check-placed check-clock-gates path-groups ir-sources
check-placed: check-clock-gates scan-sim path-groups

check-clock-gates:
	SCAN_DEF=$(PLACED_DEF) openroad -no_init -exit scripts/scan_clock_gates.tcl

path-groups:
	for corner in slow fast; do \
	    PATH_GROUPS_DEF=$(PLACED_DEF) PATH_GROUPS_CORNER=$$corner openroad -no_init -exit scripts/path_groups.tcl || exit 1; \
	done

# the IR feed points follow the M7 straps of the floorplan
ir-sources:
	python3 scripts/ir_sources.py $(PLACED_DEF)
