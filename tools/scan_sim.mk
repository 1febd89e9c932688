SCAN_DIR ?= build/scan/sim
SCAN_DEF ?= build/flow/results/asap7/ivanhoe_tre/base/3_place.def
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
SCAN_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_CELL_MODELS := $(addprefix $(SCAN_DIR)/models/,$(notdir $(SCAN_KIT_MODELS)))
SCAN_SIM := poppy sim --top scan_shift_tb -nospecify --threads 1 --build-threads 4 --seed 1

.PHONY: scan-sim

# netlist of the stitched layout, renamed to the kit's RVT models
$(SCAN_DIR)/ivanhoe_tre_scan.v: $(SCAN_DEF) scripts/scan_netlist.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$@ openroad -no_init -exit scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1
	test -s $@

$(SCAN_DIR)/ivanhoe_tre_scan_rvt.v: $(SCAN_DIR)/ivanhoe_tre_scan.v
	sed -E 's/_ASAP7_75t_(SL|L|SRAM)\b/_ASAP7_75t_R/g' $< > $@

# cell models with a clock-to-output delay
# Every flop output gets 10 ps in the copy, because with zero delays a flop whose clock passes more buffers or
# gates than its chain neighbour's can take the neighbour's new value in the same edge.
$(SCAN_DIR)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	mkdir -p $(SCAN_DIR)/models
	sed -E 's/buf \(QN, int_fwire_IQN\)/buf #0.01 (QN, int_fwire_IQN)/' $< > $@

$(SCAN_DIR)/chains.svh: $(SCAN_DIR)/ivanhoe_tre_scan_rvt.v tests/scan/trace_chains.py $(SCAN_CELL_MODELS)
	python3 tests/scan/trace_chains.py $< $@ $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) > $(SCAN_DIR)/chains.txt; \
	    status=$$?; cat $(SCAN_DIR)/chains.txt; [ $$status = 0 ] || { rm -f $@; exit 1; }

scan-sim: $(SCAN_DIR)/chains.svh
	$(SCAN_SIM) +incdir+$(SCAN_DIR) $(SCAN_BENCH) $(SCAN_DIR)/ivanhoe_tre_scan_rvt.v $(SCAN_SRAM_MODELS) \
	    $(addprefix -v ,$(SCAN_CELL_MODELS)) > $(SCAN_DIR)/shift.log 2>&1 || { tail -n 30 $(SCAN_DIR)/shift.log; exit 1; }
	grep '^scan_shift_tb: ' $(SCAN_DIR)/shift.log
