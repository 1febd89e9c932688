RTL := $(sort $(wildcard rtl/*.sv))

# LANES on the command line overrides the top's default
LANES ?=

.PHONY: synth synth-equiv
synth: build/synth/ivanhoe_tre.v

include tools/tools.mk
include tools/reset_sim.mk
include flow/flow.mk

# own checks on the synthesized netlist
.PHONY: check-netlist
check-netlist: build/synth/ivanhoe_tre.v
	python3 scripts/vt_mix.py build/synth/ivanhoe_tre.v
	python3 scripts/broadcast_depth.py build/synth/ivanhoe_tre.v

# continuous integration: the function checks of sign-off, the netlist checks and the flow as far as it goes
SIGNOFF_CONFIG := signoff/ivanhoe_tre.toml
CI_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci ci-function ci-flow ci-early
ci: ci-function check-netlist reset-sim ci-flow ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/function

ci-flow: build/synth/ivanhoe_tre.v
	$(MAKE) floorplan place check-floorplan

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early
