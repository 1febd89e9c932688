# the memory-clock checker on a flat final netlist, with the kit's cell models
# The bind is written from the netlist by tests/lp/memory_clocks_netlist.py, which also makes the faulty copies.
LP_CLOCKS_NETLIST ?= build/flow/results/asap7/ivanhoe_tre/lp/6_final.v
LP_CLOCKS_NETLIST_DIR ?= build/lp/memory_clocks_netlist
LP_CLOCKS_NETLIST_CHECKER := tests/lp/memory_clocks_netlist.sv
LP_CLOCKS_NETLIST_SCRIPT := tests/lp/memory_clocks_netlist.py
LP_CLOCKS_NETLIST_SIM := poppy sim --top ivanhoe_tre_tb -nospecify --threads 1 --build-threads 2 --seed 1
LP_CLOCKS_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
LP_CLOCKS_NETLIST_MODELS := $(addprefix $(LP_CLOCKS_NETLIST_DIR)/models/,$(notdir $(LP_CLOCKS_KIT_MODELS)))
LP_CLOCKS_NETLIST_INPUTS = $(LP_SRC)/.patched $(LP_CLOCKS_NETLIST_DIR)/bind.sv $(LP_CLOCKS_NETLIST_CHECKER) \
    $(LP_CLOCKS_NETLIST_MODELS)

# The kit ships its cell models in RVT only, so the copy is renamed to RVT cells of the same function.
$(LP_CLOCKS_NETLIST_DIR)/final/netlist.v: $(LP_CLOCKS_NETLIST)
	mkdir -p $(@D)
	test -s $<
	sed -E 's/_ASAP7_75t_(SL|L|SRAM)\b/_ASAP7_75t_R/g' $< > $@.part
	mv $@.part $@

$(LP_CLOCKS_NETLIST_DIR)/bind.sv: $(LP_CLOCKS_NETLIST_DIR)/final/netlist.v $(LP_CLOCKS_NETLIST_SCRIPT)
	python3 $(LP_CLOCKS_NETLIST_SCRIPT) bind $< $@.part
	mv $@.part $@

# Every flop output gets 10 ps, because with zero delays a flop behind more clock buffers than its neighbour can
# take the neighbour's new value in the same edge.
$(LP_CLOCKS_NETLIST_DIR)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed -E 's/buf \(QN, int_fwire_IQN\)/buf #0.01 (QN, int_fwire_IQN)/' $< > $@

# one run of the test $(1) on the copy in the log's folder, kept once the checker has printed its verdict; the
# simulator's exit status and time close the log
define lp_clocks_netlist_run
	rm -f $@ $@.part
	{ echo "NETLIST $(LP_CLOCKS_NETLIST) as $<"; start=$$(date +%s%N); \
	  $(LP_CLOCKS_NETLIST_SIM) $< $(LP_SRC)/tb/models/*.sv $(addprefix -v ,$(LP_CLOCKS_NETLIST_MODELS)) \
	    $(addprefix $(LP_SRC)/tb/,$(LP_CLOCKS_BENCH)) $(LP_CLOCKS_NETLIST_CHECKER) $(LP_CLOCKS_NETLIST_DIR)/bind.sv \
	    +test=$(1) +period_ns=$(or $(LP_CLOCKS_PERIOD_$*),0.709); \
	  echo "SIM EXIT $$?"; echo "SIM TIME $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; } > $@.part 2>&1
	grep -q '^MEMORY CLOCKS \(PASS\|FAIL\)' $@.part || { tail -n 25 $@.part; exit 1; }
	mv $@.part $@
endef

$(LP_CLOCKS_NETLIST_DIR)/%/workload.log: $(LP_CLOCKS_NETLIST_DIR)/%/netlist.v $(LP_CLOCKS_NETLIST_INPUTS)
	$(call lp_clocks_netlist_run,workload)

$(LP_CLOCKS_NETLIST_DIR)/%/collisions.log: $(LP_CLOCKS_NETLIST_DIR)/%/netlist.v $(LP_CLOCKS_NETLIST_INPUTS)
	$(call lp_clocks_netlist_run,collisions)

# faulty copies, each with one pin moved: an instance (or a register's RTL name), its pin, and the new net
LP_CLOCKS_ICG = u_front.u_capture_buffer.g_bank[$(1)].u_sram.u_gate.u_icg
LP_CLOCKS_BANK = u_front.u_capture_buffer.g_bank[$(1)].u_sram.u_macro
LP_CLOCKS_REPLICA := u_front.u_replica_store.u_sram.u_macro
LP_CLOCKS_DECISION := u_front.u_stall_tree.stall_decision
LP_CLOCKS_FAULT_enable_high := '$(call LP_CLOCKS_ICG,3)' ENA "1'b1"
LP_CLOCKS_FAULT_replica_freeze := u_front.u_replica_store.u_sram.u_gate.u_icg ENA @$(LP_CLOCKS_REPLICA).ce_in
LP_CLOCKS_FAULT_clock_off := u_combiner.u_score.u_bank1.u_macro clk "1'b0"
LP_CLOCKS_FAULT_no_freeze := $(LP_CLOCKS_DECISION) D "1'b0"
LP_CLOCKS_FAULT_decision_x := $(LP_CLOCKS_DECISION) D "1'bx"
# known while rst_core_n is low and unknown after it
LP_CLOCKS_FAULT_decision_late := $(LP_CLOCKS_DECISION) D "(rst_core_n ? 1'bx : 1'b0)"
LP_CLOCKS_FAULT_ce_late := '$(call LP_CLOCKS_BANK,0)' ce_in "(rst_core_n ? 1'bx : 1'b0)"
# a macro clock past the falling edge, and one 5 ps late, which the flops' 10 ps leave harmless
LP_CLOCKS_FAULT_clock_late := '$(call LP_CLOCKS_BANK,5)' clk '@$(call LP_CLOCKS_BANK,5).clk' 0.4
LP_CLOCKS_FAULT_clock_delayed := '$(call LP_CLOCKS_BANK,5)' clk '@$(call LP_CLOCKS_BANK,5).clk' 0.005
# the bench stops at its first clock check when clk_core is this slow, before the first edge
LP_CLOCKS_PERIOD_no_clock := 1000

$(LP_CLOCKS_NETLIST_DIR)/%/netlist.v: $(LP_CLOCKS_NETLIST_DIR)/final/netlist.v $(LP_CLOCKS_NETLIST_SCRIPT)
	mkdir -p $(@D)
	$(if $(LP_CLOCKS_FAULT_$*),python3 $(LP_CLOCKS_NETLIST_SCRIPT) tie $< $@.part $(LP_CLOCKS_FAULT_$*),cp $< $@.part)
	mv $@.part $@

# the bind must refuse a netlist that lacks a macro or the stall decision register, and pass over spare cells
$(LP_CLOCKS_NETLIST_DIR)/names/macro_moved.log: $(LP_CLOCKS_NETLIST_DIR)/final/netlist.v $(LP_CLOCKS_NETLIST_SCRIPT)
	mkdir -p $(@D)
	sed 's/\\u_combiner\.u_store\.u_bank1\.u_macro /\\u_combiner.u_store.u_bank1.u_moved /' $< > $(@D)/macro_moved.v
	test $$(diff $< $(@D)/macro_moved.v | grep -c '^>') = 1
	{ python3 $(LP_CLOCKS_NETLIST_SCRIPT) bind $(@D)/macro_moved.v $(@D)/macro_moved.sv; echo "BIND EXIT $$?"; } > $@ 2>&1

$(LP_CLOCKS_NETLIST_DIR)/names/decision_moved.log: $(LP_CLOCKS_NETLIST_DIR)/final/netlist.v $(LP_CLOCKS_NETLIST_SCRIPT)
	mkdir -p $(@D)
	sed 's/u_stall_tree\.stall_decision\$$/u_stall_tree.stall_moved$$/' $< > $(@D)/decision_moved.v
	test $$(diff $< $(@D)/decision_moved.v | grep -c '^>') = 1
	{ python3 $(LP_CLOCKS_NETLIST_SCRIPT) bind $(@D)/decision_moved.v $(@D)/decision_moved.sv; echo "BIND EXIT $$?"; } \
	    > $@ 2>&1

$(LP_CLOCKS_NETLIST_DIR)/names/spares.log: $(LP_CLOCKS_NETLIST_DIR)/final/netlist.v $(LP_CLOCKS_NETLIST_DIR)/bind.sv \
    $(LP_CLOCKS_NETLIST_SCRIPT)
	mkdir -p $(@D)
	sed -e '/^endmodule/i\ SDFHx1_ASAP7_75t_R spare_flop_0 (.CLK(clk_core), .D(scan_en), .SE(scan_en), .SI(scan_en), .QN());' \
	    -e '/^endmodule/i\ ICGx2_ASAP7_75t_R spare_gate_0 (.CLK(clk_core), .ENA(scan_en), .SE(scan_en), .GCLK());' \
	    -e '/^endmodule/i\ fakeram7_256x32 spare_macro_0 (.clk(clk_core), .ce_in(scan_en), .we_in(scan_en), .addr_in(), .wd_in(), .rd_out());' \
	    $< > $(@D)/spares.v
	test $$(diff $< $(@D)/spares.v | grep -c '^> .*spare_') = 3
	{ python3 $(LP_CLOCKS_NETLIST_SCRIPT) bind $(@D)/spares.v $(@D)/spares.sv; echo "BIND EXIT $$?"; \
	  cmp $(LP_CLOCKS_NETLIST_DIR)/bind.sv $(@D)/spares.sv && echo "BIND SAME"; } > $@ 2>&1

.PHONY: lp-memory-clocks-netlist lp-memory-clocks-netlist-bad compact-memory-clocks-netlist
.NOTPARALLEL: lp-memory-clocks-netlist lp-memory-clocks-netlist-bad

# both runs must pass the bench and the checker
lp-memory-clocks-netlist: $(LP_CLOCKS_NETLIST_DIR)/final/workload.log $(LP_CLOCKS_NETLIST_DIR)/final/collisions.log
	status=0; \
	for log in $^; do \
	    echo "$$log:"; grep -E '^(BENCH (PASS|FAIL)|MEMORY CLOCKS|SIM (EXIT|TIME))' $$log; \
	    grep -q '^SIM EXIT 0$$' $$log && grep -q '^BENCH PASS' $$log && grep -q '^MEMORY CLOCKS PASS' $$log || status=1; \
	done; exit $$status

# Each faulty copy must fail the checker for its own reason, whatever the bench says. The copy whose pulses come
# 5 ps late must pass the bench and the checker, since the pulse still falls in the high phase of clk_core.
LP_CLOCKS_NETLIST_BAD_LOGS = $(addprefix $(LP_CLOCKS_NETLIST_DIR)/, enable_high/workload.log \
    enable_high/collisions.log replica_freeze/collisions.log clock_off/workload.log no_clock/workload.log \
    no_freeze/collisions.log decision_x/workload.log decision_late/workload.log ce_late/workload.log \
    clock_late/workload.log clock_delayed/workload.log names/macro_moved.log names/decision_moved.log \
    names/spares.log)

lp-memory-clocks-netlist-bad: $(LP_CLOCKS_NETLIST_BAD_LOGS)
	cd $(LP_CLOCKS_NETLIST_DIR) && status=0; \
	expect() { \
	    if grep -q -- "$$2" $$1; then echo "$$1: as expected, '$$2'"; \
	    else echo "$$1: NOT AS EXPECTED, no '$$2'"; grep -E '^(BENCH|MEMORY CLOCKS|BIND)' $$1; status=1; fi; }; \
	expect enable_high/workload.log '^MEMORY CLOCKS FAIL:.* mismatches;'; \
	expect enable_high/workload.log 'MISMATCH u_front.u_capture_buffer.g_bank\[3\].u_sram.u_macro .*: pulse, ce_in 0'; \
	expect enable_high/workload.log 'BENCH PASS'; \
	expect enable_high/collisions.log '^MEMORY CLOCKS FAIL:.* mismatches;'; \
	expect enable_high/collisions.log 'MISMATCH u_front.u_capture_buffer.g_bank\[3\].u_sram.u_macro .*: pulse, ce_in 0'; \
	expect replica_freeze/collisions.log '^MEMORY CLOCKS FAIL:.* mismatches;'; \
	expect replica_freeze/collisions.log '^MEMORY CLOCKS FAIL:.* replica pulses at frozen edges [1-9]'; \
	expect clock_off/workload.log '^MEMORY CLOCKS FAIL:.* no pulses of u_combiner.u_score.u_bank1.u_macro;'; \
	expect no_clock/workload.log '^MEMORY CLOCKS FAIL:.* no clk_core edges;'; \
	expect no_freeze/collisions.log '^MEMORY CLOCKS FAIL:.* no frozen edge with a replica access;'; \
	expect decision_x/workload.log '^MEMORY CLOCKS FAIL:.* stall decision never known;'; \
	expect decision_late/workload.log '^MEMORY CLOCKS FAIL:.* stall decision unknown at [1-9][0-9]* edges;'; \
	expect ce_late/workload.log '^MEMORY CLOCKS FAIL:.* mismatches;'; \
	expect ce_late/workload.log '^MEMORY CLOCK u_front.u_capture_buffer.g_bank\[0\].u_sram.u_macro: .*ce_in unknown [1-9]'; \
	expect clock_late/workload.log '^MEMORY CLOCKS FAIL:.* mismatches;'; \
	expect clock_late/workload.log '^MEMORY CLOCK u_front.u_capture_buffer.g_bank\[5\].u_sram.u_macro: .*extra edges [1-9]'; \
	expect clock_delayed/workload.log '^MEMORY CLOCKS PASS'; \
	expect clock_delayed/workload.log '^BENCH PASS'; \
	expect names/macro_moved.log 'macro u_combiner.u_store.u_bank1.u_macro missing'; \
	expect names/macro_moved.log '^BIND EXIT 1$$'; \
	expect names/decision_moved.log '0 registers named u_front.u_stall_tree.stall_decision'; \
	expect names/decision_moved.log '^BIND EXIT 1$$'; \
	expect names/spares.log '^BIND SAME$$'; \
	exit $$status

# release 3.0: the same check on the compact layout's final netlist
compact-memory-clocks-netlist:
	$(MAKE) lp-memory-clocks-netlist LP_CLOCKS_NETLIST=$(COMPACT_RESULTS)/6_final.v \
	    LP_CLOCKS_NETLIST_DIR=$(COMPACT_DIR)/memory_clocks_netlist
