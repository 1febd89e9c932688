FAST_BENCH_DIR := build/fast/bench
FAST_BENCH_GRADE := build/fast/src
FAST_BENCH_BAD := $(FAST_BENCH_DIR)/bad/src
FAST_BENCH_FILES := ivanhoe_tb_pkg.sv cfg_master.sv capture_driver.sv result_receiver.sv ivanhoe_tre_tb.sv
FAST_BENCH_CELLS := tests/unit/models/icg_cell.sv
FAST_BENCH_SIM := poppy sim --top ivanhoe_tre_tb --threads 1 --build-threads 4 --seed 1

# the runs that the grade's design file lists for sign-off
FAST_BENCH_TESTS := $(shell python3 -c "import json; \
    print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('designs/ivanhoe_tre_fast.json'))['bench']['plusargs']))")

# Sign-off runs the bench at 0.651 ns, where it stops at its start: clk_cfg comes out at 23/4 of clk_core,
# 3.726 ns, and the bench holds it within 1% of 4.069 ns. These runs take 0.709 ns, its default, since the cycle
# counts do not depend on the period.
FAST_BENCH_PERIOD_NS ?= 0.709
FAST_FIGURE_MAX := 16384

# one run of the bench, in the simulator $(1) on the files $(2); the log must end in the pass line, with no
# failure before it
define fast_bench_run
	mkdir -p $(@D)
	rm -f $@
	start=$$(date +%s.%N); \
	$(1) $(2) +test=$* +period_ns=$(FAST_BENCH_PERIOD_NS) > $(@:.pass=.log) 2>&1; status=$$?; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' > $(@:.pass=.seconds); \
	if [ $$status != 0 ] || grep -q 'BENCH FAIL' $(@:.pass=.log) || [ "$$(tail -n 1 $(@:.pass=.log))" != 'BENCH PASS' ]; \
	then grep -m 1 'BENCH FAIL' $(@:.pass=.log) || tail -n 25 $(@:.pass=.log); echo "$*: failed"; exit 1; fi
	touch $@
endef

FAST_BENCH_RTL = $(1)/rtl/*.sv $(FAST_BENCH_CELLS) $(1)/tb/models/*.sv $(addprefix $(1)/tb/,$(FAST_BENCH_FILES))

$(FAST_BENCH_DIR)/grade/%.pass: $(FAST_BENCH_GRADE)/.patched $(FAST_BENCH_CELLS) tools/fast_bench.mk
	$(call fast_bench_run,$(FAST_BENCH_SIM),$(call FAST_BENCH_RTL,$(FAST_BENCH_GRADE)))

$(FAST_BENCH_DIR)/bad/%.pass: $(FAST_BENCH_BAD)/.patched $(FAST_BENCH_CELLS) tools/fast_bench.mk
	$(call fast_bench_run,$(FAST_BENCH_SIM),$(call FAST_BENCH_RTL,$(FAST_BENCH_BAD)))

# figures of every run, with window_cycles and burst_cycles bounded where they are printed
define fast_bench_figures
	for log in $(patsubst %.pass,%.log,$(2)); do \
	    run=$$(basename $$(dirname $$log))/$$(basename $$log .log); \
	    printf '%-20s %6s s  %s\n' $$run "$$(cat $${log%.log}.seconds)" \
	        "$$(grep '^FIGURE ' $$log | cut -d ' ' -f 2- | paste -s -d ' ' | grep . || echo 'no figures')"; \
	done > $(1)
	cat $(1)
	awk '$$1 == "FIGURE" && ($$2 == "window_cycles" || $$2 == "burst_cycles") { seen[$$2] = 1; \
	    if ($$3 > $(FAST_FIGURE_MAX)) { print FILENAME ": " $$2 " " $$3 " is over $(FAST_FIGURE_MAX)"; over = 1 } } \
	    END { if (!seen["window_cycles"] || !seen["burst_cycles"]) print "no window_cycles or burst_cycles figure"; \
	    exit over || !seen["window_cycles"] || !seen["burst_cycles"] }' $(patsubst %.pass,%.log,$(2))
endef

FAST_BENCH_RUNS = $(foreach test,$(FAST_BENCH_TESTS),$(FAST_BENCH_DIR)/$(1)/$(test).pass)

# the sources under test, grade or bad
FAST_BENCH_SET ?= grade

.PHONY: fast-bench fast-bench-bad fast-gatesim fast-gatesim-bad
# one simulation at a time, since other work shares the machine
.NOTPARALLEL: fast-bench fast-bench-bad fast-gatesim fast-gatesim-bad

fast-bench: $(call FAST_BENCH_RUNS,$(FAST_BENCH_SET))
	$(call fast_bench_figures,$(FAST_BENCH_DIR)/$(FAST_BENCH_SET)/figures.txt,$^)
	@echo "fast-bench: $(words $^) runs at $(FAST_BENCH_PERIOD_NS) ns end in BENCH PASS"

# the grade with bit 5 of every result beat inverted in the output stage
$(FAST_BENCH_BAD)/.patched: $(FAST_BENCH_GRADE)/.patched
	rm -rf $(FAST_BENCH_BAD)
	mkdir -p $(FAST_BENCH_BAD)
	cp -r $(FAST_BENCH_GRADE)/rtl $(FAST_BENCH_GRADE)/tb $(FAST_BENCH_BAD)/
	sed -i 's/res_data <= stage_next\[63:0\];/res_data <= {stage_next[63:6], !stage_next[5], stage_next[4:0]};/' \
	    $(FAST_BENCH_BAD)/rtl/result_link.sv
	test $$(grep -c '!stage_next\[5\]' $(FAST_BENCH_BAD)/rtl/result_link.sv) = 1
	touch $@

# Every run goes on after a failure, and each one that fails must fail in the bench, not in the build.
fast-bench-bad: $(FAST_BENCH_BAD)/.patched
	rm -f $(FAST_BENCH_DIR)/bad/*.pass
	! $(MAKE) -j1 -k --no-print-directory fast-bench FAST_BENCH_SET=bad > $(FAST_BENCH_DIR)/bad/make.log 2>&1
	for test in $(FAST_BENCH_TESTS); do \
	    log=$(FAST_BENCH_DIR)/bad/$$test.log; \
	    if [ -e $(FAST_BENCH_DIR)/bad/$$test.pass ]; then echo "$$test: BENCH PASS"; \
	    else grep -m 1 '^BENCH FAIL' $$log | sed "s/^/$$test: /" | grep . || echo "$$test: no BENCH FAIL"; fi; \
	done | tee $(FAST_BENCH_DIR)/bad/verdicts.txt
	! grep -q ': no BENCH FAIL' $(FAST_BENCH_DIR)/bad/verdicts.txt
	grep -q ': BENCH FAIL' $(FAST_BENCH_DIR)/bad/verdicts.txt
	@echo "fast-bench-bad: $$(grep -c ': BENCH FAIL' $(FAST_BENCH_DIR)/bad/verdicts.txt) of $(words $(FAST_BENCH_TESTS)) runs fail on the faulty copy"

# gate level: the grade's final and synthesized netlists with the kit's cell models
# The kit ships its cell models in RVT only, and every flavour of a cell has the same function, so each netlist
# is renamed to RVT cells in a copy. The bench ties scan_in to 0 and holds scan_en and test_mode low in these runs.
FAST_GATE_DIR := $(FAST_BENCH_DIR)/gate
FAST_GATE_FINAL ?= build/flow/results/asap7/ivanhoe_tre/fast/6_final.v
FAST_GATE_SYNTH ?= build/fast/synth/ivanhoe_tre.v
FAST_GATE_TESTS := workload collisions
FAST_GATE_SRAM_MODELS := $(FAST_BENCH_GRADE)/tb/models/fakeram_256x64.sv $(FAST_BENCH_GRADE)/tb/models/fakeram7_256x32.sv
FAST_GATE_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
FAST_GATE_SIM := poppy sim --top ivanhoe_tre_tb -nospecify --threads 4 --build-threads 4 --seed 1
FAST_GATE_FILES = $(1) $(FAST_GATE_SRAM_MODELS) $(addprefix -v ,$(FAST_GATE_CELL_MODELS)) \
    $(addprefix $(FAST_BENCH_GRADE)/tb/,$(FAST_BENCH_FILES))

$(FAST_GATE_DIR)/final_rvt.v: $(FAST_GATE_FINAL)
	mkdir -p $(@D)
	test -s $<
	sed -E 's/_ASAP7_75t_(SL|L|SRAM)\b/_ASAP7_75t_R/g' $< > $@

$(FAST_GATE_DIR)/synth_rvt.v: $(FAST_GATE_SYNTH)
	mkdir -p $(@D)
	test -s $<
	sed -E 's/_ASAP7_75t_(SL|L|SRAM)\b/_ASAP7_75t_R/g' $< > $@

$(FAST_GATE_DIR)/final/%.pass: $(FAST_GATE_DIR)/final_rvt.v $(FAST_BENCH_GRADE)/.patched tools/fast_bench.mk
	$(call fast_bench_run,$(FAST_GATE_SIM),$(call FAST_GATE_FILES,$<))

$(FAST_GATE_DIR)/synth/%.pass: $(FAST_GATE_DIR)/synth_rvt.v $(FAST_BENCH_GRADE)/.patched tools/fast_bench.mk
	$(call fast_bench_run,$(FAST_GATE_SIM),$(call FAST_GATE_FILES,$<))

$(FAST_GATE_DIR)/bad/%.pass: $(FAST_GATE_DIR)/bad_rvt.v $(FAST_BENCH_GRADE)/.patched tools/fast_bench.mk
	$(call fast_bench_run,$(FAST_GATE_SIM),$(call FAST_GATE_FILES,$<))

FAST_GATE_RUNS = $(foreach test,$(FAST_GATE_TESTS),$(FAST_GATE_DIR)/$(1)/$(test).pass)

fast-gatesim: $(call FAST_GATE_RUNS,final) $(call FAST_GATE_RUNS,synth) \
    $(foreach test,$(FAST_GATE_TESTS),$(FAST_BENCH_DIR)/grade/$(test).pass)
	$(call fast_bench_figures,$(FAST_GATE_DIR)/figures.txt,$(call FAST_GATE_RUNS,final) $(call FAST_GATE_RUNS,synth))
	for netlist in final synth; do for test in $(FAST_GATE_TESTS); do \
	    grep -E '^(case|FIGURE) ' $(FAST_BENCH_DIR)/grade/$$test.log > $(FAST_GATE_DIR)/$$netlist/$$test.rtl.txt; \
	    grep -E '^(case|FIGURE) ' $(FAST_GATE_DIR)/$$netlist/$$test.log | diff $(FAST_GATE_DIR)/$$netlist/$$test.rtl.txt - || \
	        { echo "$$netlist/$$test: cycles or stalls differ from the RTL run"; exit 1; }; \
	done; done
	@echo "fast-gatesim: $(FAST_GATE_TESTS) end in BENCH PASS on the final and the synthesized netlist, with the RTL's cycles"

# the final netlist with the output buffer of res_data[5] made an inverter
$(FAST_GATE_DIR)/bad_rvt.v: $(FAST_GATE_DIR)/final_rvt.v
	perl -0pe 's/\bBUF(x\d+\w*_ASAP7_75t_R \w+ \(\.A\(\w+\),\s+\.Y\(res_data\[5\]\)\))/INV$$1/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^> *INVx[0-9].* (\.A(') = 1
	mv $@.tmp $@

fast-gatesim-bad: $(FAST_GATE_DIR)/bad_rvt.v
	mkdir -p $(FAST_GATE_DIR)/bad
	rm -f $(FAST_GATE_DIR)/bad/workload.pass
	! $(MAKE) -j1 --no-print-directory $(FAST_GATE_DIR)/bad/workload.pass > $(FAST_GATE_DIR)/bad/make.log 2>&1
	grep -m 1 '^BENCH FAIL' $(FAST_GATE_DIR)/bad/workload.log
