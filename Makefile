RTL := $(sort $(wildcard rtl/*.sv))

# LANES on the command line overrides the top's default
LANES ?=

.PHONY: synth synth-equiv
synth: build/synth/ivanhoe_tre.v

include tools/tools.mk
