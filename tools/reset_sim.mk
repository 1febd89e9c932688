RESET_DIR ?= build/checks/reset
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))
RESET_NETLIST ?= build/synth/ivanhoe_tre.v
RESET_BENCH := tests/reset/reset_x_tb.sv
RESET_SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
RESET_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
RESET_SIM := poppy sim --top reset_x_tb -nospecify --threads 1 --build-threads 4 --seed 1

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist

reset-sim: reset-sim-rtl reset-sim-netlist

# rtl, with the kit's clock gate model
# The kit ships its cell models in RVT only, so the clock-gate wrapper is renamed to the RVT cell, whose function
# is the same.
$(RESET_DIR)/clock_gate_rvt.sv: rtl/clock_gate.sv
	mkdir -p $(RESET_DIR)
	sed -E 's/_ASAP7_75t_(SL|L|SRAM)\b/_ASAP7_75t_R/g' $< > $@

reset-sim-rtl: $(RESET_DIR)/clock_gate_rvt.sv
	$(RESET_SIM) $(RESET_BENCH) $(filter-out rtl/clock_gate.sv,$(RESET_RTL)) $< $(RESET_SRAM_MODELS) \
	    $(addprefix -v ,$(RESET_CELL_MODELS)) \
	    > $(RESET_DIR)/rtl.log 2>&1 || { tail -n 25 $(RESET_DIR)/rtl.log; exit 1; }
	tail -n 2 $(RESET_DIR)/rtl.log

# netlist, with the kit's cell models
# The kit ships its cell models in RVT only. Every flavour of a cell has the same function, so a copy of the
# netlist is renamed to RVT cells before it is simulated.
$(RESET_DIR)/netlist_rvt.v: $(RESET_NETLIST)
	mkdir -p $(RESET_DIR)
	test -s $<
	sed -E 's/_ASAP7_75t_(SL|L|SRAM)\b/_ASAP7_75t_R/g' $< > $@

reset-sim-netlist: $(RESET_DIR)/netlist_rvt.v
	$(RESET_SIM) $(RESET_BENCH) $< $(RESET_SRAM_MODELS) $(addprefix -v ,$(RESET_CELL_MODELS)) \
	    > $(RESET_DIR)/netlist.log 2>&1 || { tail -n 25 $(RESET_DIR)/netlist.log; exit 1; }
	tail -n 2 $(RESET_DIR)/netlist.log
