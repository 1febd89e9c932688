LATENCY_DIR := build/fast/latency
LATENCY_REFERENCE := build/eco1/src
LATENCY_GRADE := build/fast/src
LATENCY_BAD := $(LATENCY_DIR)/bad/src
LATENCY_MONITOR := tests/latency/port_trace.sv
LATENCY_CELLS := tests/unit/models/icg_cell.sv
LATENCY_BENCH := ivanhoe_tb_pkg.sv cfg_master.sv capture_driver.sv result_receiver.sv ivanhoe_tre_tb.sv
LATENCY_SIM := poppy sim --top ivanhoe_tre_tb --threads 1 --build-threads 4 --seed 1

# Every run whose records all arrive is compared. The reset runs cut records short, and the ready pattern of
# backpressure runs in absolute time, so that a stated offset would change which cycles take its beats.
LATENCY_TESTS ?= workload collisions refused capture fullscale tracking w1000 lanes
# backpressure is compared where no offset is stated, and then its traces must be identical
LATENCY_SAME_TESTS = $(if $(filter 0,$(FAST_RESULT_OFFSET)),backpressure)

# At 0.651 ns the bench would make clk_cfg 3.726 ns, 23/4 of clk_core, and stop, since it holds clk_cfg within
# 1% of 4.069 ns. Both designs run at 0.709 ns instead, with the same cycles, because the ratio is fixed.
LATENCY_PERIOD_NS ?= 0.709

# result records of the grade later than release 1.1's by this many clk_core cycles, as its interface table states
FAST_RESULT_OFFSET ?= 0

# one run of the bench on the source tree $(1), with the port monitor bound into the top
define latency_run
	mkdir -p $(@D)
	rm -f $@ $@.part
	$(LATENCY_SIM) $(1)/rtl/*.sv $(LATENCY_CELLS) $(1)/tb/models/*.sv $(addprefix $(1)/tb/,$(LATENCY_BENCH)) \
	    $(LATENCY_MONITOR) +test=$* +period_ns=$(LATENCY_PERIOD_NS) +latency_trace=$@.part \
	    > $(@:.trace=.log) 2>&1 || { tail -n 25 $(@:.trace=.log); exit 1; }
	grep -q '^BENCH PASS' $(@:.trace=.log) || \
	    { grep -m 1 'BENCH FAIL' $(@:.trace=.log) || tail -n 25 $(@:.trace=.log); exit 1; }
	mv $@.part $@
endef

$(LATENCY_DIR)/reference/%.trace: $(LATENCY_REFERENCE)/.patched $(LATENCY_MONITOR)
	$(call latency_run,$(LATENCY_REFERENCE))

$(LATENCY_DIR)/grade/%.trace: $(LATENCY_GRADE)/.patched $(LATENCY_MONITOR)
	$(call latency_run,$(LATENCY_GRADE))

$(LATENCY_DIR)/bad/%.trace: $(LATENCY_BAD)/.patched $(LATENCY_MONITOR)
	$(call latency_run,$(LATENCY_BAD))

LATENCY_PAIRS = $(foreach test,$(LATENCY_TESTS) $(2),\
    $(LATENCY_DIR)/reference/$(test).trace $(LATENCY_DIR)/$(1)/$(test).trace)

.PHONY: fast-latency fast-latency-bad
# the runs one at a time, since other work shares the machine
.NOTPARALLEL: fast-latency fast-latency-bad

fast-latency: eco1-sources fast-sources $(call LATENCY_PAIRS,grade,$(LATENCY_SAME_TESTS))
	python3 scripts/compare_latency.py --offset $(FAST_RESULT_OFFSET) $(call LATENCY_PAIRS,grade,$(LATENCY_SAME_TESTS)) \
	    > $(LATENCY_DIR)/grade/compare.txt; status=$$?; cat $(LATENCY_DIR)/grade/compare.txt; exit $$status

# the grade with one register on the tracker's done pulse, which holds every result record back one cycle and
# leaves the start record, the handshake and the bench's own figures as they were
$(LATENCY_BAD)/.patched: $(LATENCY_GRADE)/.patched
	rm -rf $(LATENCY_BAD)
	mkdir -p $(LATENCY_BAD)
	cp -r $(LATENCY_GRADE)/rtl $(LATENCY_GRADE)/tb $(LATENCY_BAD)/
	sed -i -e 's/\btrack_done\( *\)<=/track_finish\1<=/' -e '/^);$$/a\  logic track_finish;' \
	    -e '/^endmodule/i\  always_ff @(posedge clk) track_done <= track_finish;\n' $(LATENCY_BAD)/rtl/tracker.sv
	test $$(grep -c 'track_finish' $(LATENCY_BAD)/rtl/tracker.sv) = 5
	touch $@

# The check must fail on the copy with a difference, not for want of a trace, and pass once the copy's
# offset of one cycle is given.
fast-latency-bad: eco1-sources fast-sources $(call LATENCY_PAIRS,bad)
	! python3 scripts/compare_latency.py $(call LATENCY_PAIRS,bad) > $(LATENCY_DIR)/bad/compare.txt
	cat $(LATENCY_DIR)/bad/compare.txt
	grep -q ': first difference: ' $(LATENCY_DIR)/bad/compare.txt
	python3 scripts/compare_latency.py --offset 1 $(call LATENCY_PAIRS,bad)
