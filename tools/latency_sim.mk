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

# both designs at the grade's period and at release 1.1's, whose cycles must agree as well
LATENCY_PERIODS ?= 0.651 0.709

# result records of the grade later than release 1.1's by this many clk_core cycles, as its interface table states
FAST_RESULT_OFFSET ?= 0

# one run of the bench on the source tree $(1) at the period $(2), with the port monitor bound into the top
define latency_run
	mkdir -p $(@D)
	rm -f $@ $@.part
	$(LATENCY_SIM) $(1)/rtl/*.sv $(LATENCY_CELLS) $(1)/tb/models/*.sv $(addprefix $(1)/tb/,$(LATENCY_BENCH)) \
	    $(LATENCY_MONITOR) +test=$* +period_ns=$(2) +latency_trace=$@.part \
	    > $(@:.trace=.log) 2>&1 || { tail -n 25 $(@:.trace=.log); exit 1; }
	grep -q '^BENCH PASS' $(@:.trace=.log) || \
	    { grep -m 1 'BENCH FAIL' $(@:.trace=.log) || tail -n 25 $(@:.trace=.log); exit 1; }
	mv $@.part $@
endef

define latency_rules
$(LATENCY_DIR)/$(1)/reference/%.trace: $(LATENCY_REFERENCE)/.patched $(LATENCY_MONITOR)
	$$(call latency_run,$(LATENCY_REFERENCE),$(1))

$(LATENCY_DIR)/$(1)/grade/%.trace: $(LATENCY_GRADE)/.patched $(LATENCY_MONITOR)
	$$(call latency_run,$(LATENCY_GRADE),$(1))

$(LATENCY_DIR)/$(1)/bad/%.trace: $(LATENCY_BAD)/.patched $(LATENCY_MONITOR)
	$$(call latency_run,$(LATENCY_BAD),$(1))
endef

$(foreach period,$(LATENCY_PERIODS),$(eval $(call latency_rules,$(period))))

# trace pairs of release 1.1 and of the copy $(2) at the period $(1), for the runs $(LATENCY_TESTS) and $(3)
LATENCY_PAIRS = $(foreach test,$(LATENCY_TESTS) $(3),\
    $(LATENCY_DIR)/$(1)/reference/$(test).trace $(LATENCY_DIR)/$(1)/$(2)/$(test).trace)

.PHONY: fast-latency fast-latency-bad
# the runs one at a time, since other work shares the machine
.NOTPARALLEL: fast-latency fast-latency-bad

fast-latency: eco1-sources fast-sources \
    $(foreach period,$(LATENCY_PERIODS),$(call LATENCY_PAIRS,$(period),grade,$(LATENCY_SAME_TESTS)))
	for period in $(LATENCY_PERIODS); do \
	    echo "at $$period ns"; \
	    python3 scripts/compare_latency.py --offset $(FAST_RESULT_OFFSET) \
	        $(foreach test,$(LATENCY_TESTS) $(LATENCY_SAME_TESTS),\
	            $(LATENCY_DIR)/$$period/reference/$(test).trace $(LATENCY_DIR)/$$period/grade/$(test).trace) \
	        > $(LATENCY_DIR)/$$period/grade/compare.txt; status=$$?; \
	    cat $(LATENCY_DIR)/$$period/grade/compare.txt; [ $$status = 0 ] || exit 1; \
	done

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
fast-latency-bad: eco1-sources fast-sources $(foreach period,$(LATENCY_PERIODS),$(call LATENCY_PAIRS,$(period),bad))
	for period in $(LATENCY_PERIODS); do \
	    echo "at $$period ns"; \
	    pairs="$(foreach test,$(LATENCY_TESTS),\
	        $(LATENCY_DIR)/$$period/reference/$(test).trace $(LATENCY_DIR)/$$period/bad/$(test).trace)"; \
	    ! python3 scripts/compare_latency.py $$pairs > $(LATENCY_DIR)/$$period/bad/compare.txt || exit 1; \
	    cat $(LATENCY_DIR)/$$period/bad/compare.txt; \
	    grep -q ': first difference: ' $(LATENCY_DIR)/$$period/bad/compare.txt || exit 1; \
	    python3 scripts/compare_latency.py --offset 1 $$pairs || exit 1; \
	done

# release 1.2 against release 1.1 at 0.709 ns: no register is added and no port cycle moves, so every trace of
# the bench's runs must be identical, backpressure included
LATENCY_LP := build/lp/src

$(LATENCY_DIR)/0.709/lp/%.trace: $(LATENCY_LP)/.patched $(LATENCY_MONITOR)
	$(call latency_run,$(LATENCY_LP),0.709)

.PHONY: lp-latency
.NOTPARALLEL: lp-latency

lp-latency: eco1-sources lp-sources \
    $(foreach test,$(LATENCY_TESTS) backpressure,\
        $(LATENCY_DIR)/0.709/reference/$(test).trace $(LATENCY_DIR)/0.709/lp/$(test).trace)
	python3 scripts/compare_latency.py --offset 0 \
	    $(foreach test,$(LATENCY_TESTS) backpressure,\
	        $(LATENCY_DIR)/0.709/reference/$(test).trace $(LATENCY_DIR)/0.709/lp/$(test).trace) \
	    > $(LATENCY_DIR)/0.709/lp/compare.txt; status=$$?; cat $(LATENCY_DIR)/0.709/lp/compare.txt; exit $$status
