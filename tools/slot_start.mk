# release 1.2: the feed's slot count at every run start, with tests/lp/slot_start_check.sv bound into lane_feed
SLOT_START_SRC ?= build/lp/src
SLOT_START_DESIGN ?= designs/ivanhoe_tre_lp.json
SLOT_START_PERIOD ?= 0.709
SLOT_START_DIR ?= build/lp/slot_start
SLOT_START_CHECKER := tests/lp/slot_start_check.sv
SLOT_START_CELLS := tests/unit/models/icg_cell.sv
SLOT_START_BENCH := ivanhoe_tb_pkg.sv cfg_master.sv capture_driver.sv result_receiver.sv ivanhoe_tre_tb.sv
SLOT_START_SIM := poppy sim --top ivanhoe_tre_tb --threads 1 --build-threads 1 --seed 1

# every run of the design's bench, where an entry other than a bare +test=NAME stops the targets
SLOT_START_TESTS ?= $(shell python3 -c 'import json, re, sys; \
    runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
    print(" ".join((re.fullmatch(r"\+test=(\w+)", run) or [0, "UNREADABLE"])[1] for run in runs))' \
    $(SLOT_START_DESIGN))

# faulty copies: release 1.1, whose region clock runs between runs, a region that stops one cycle after the run,
# and a slot count that resets to 2
SLOT_START_RELEASE11 ?= build/eco1/src
SLOT_START_LATE := $(SLOT_START_DIR)/bad_late/src
SLOT_START_TWO := $(SLOT_START_DIR)/bad_two/src
SLOT_START_BAD_TESTS ?= workload tracking

# one run of the test $* on the source tree $(1), with the simulator's exit status as the log's last line
define slot_start_run
	mkdir -p $(@D)
	rm -f $@ $@.part
	{ $(SLOT_START_SIM) $(1)/rtl/*.sv $(SLOT_START_CELLS) $(1)/tb/models/*.sv \
	    $(addprefix $(1)/tb/,$(SLOT_START_BENCH)) $(SLOT_START_CHECKER) +test=$* +period_ns=$(SLOT_START_PERIOD); \
	    echo "SIM EXIT $$?"; } > $@.part 2>&1
	grep -q '^SLOT START \(CHECKED\|FAIL\)' $@.part || { tail -n 25 $@.part; exit 1; }
	mv $@.part $@
endef

$(SLOT_START_DIR)/lp/%.log: $(SLOT_START_SRC)/.patched $(SLOT_START_CHECKER) $(SLOT_START_CELLS)
	$(call slot_start_run,$(SLOT_START_SRC))

$(SLOT_START_DIR)/release11/%.log: $(SLOT_START_RELEASE11)/.patched $(SLOT_START_CHECKER) $(SLOT_START_CELLS)
	$(call slot_start_run,$(SLOT_START_RELEASE11))

$(SLOT_START_DIR)/bad_late/%.log: $(SLOT_START_LATE)/.patched $(SLOT_START_CHECKER) $(SLOT_START_CELLS)
	$(call slot_start_run,$(SLOT_START_LATE))

$(SLOT_START_DIR)/bad_two/%.log: $(SLOT_START_TWO)/.patched $(SLOT_START_CHECKER) $(SLOT_START_CELLS)
	$(call slot_start_run,$(SLOT_START_TWO))

$(SLOT_START_LATE)/.patched: $(SLOT_START_SRC)/.patched
	rm -rf $(SLOT_START_LATE)
	mkdir -p $(SLOT_START_LATE)
	cp -r $(SLOT_START_SRC)/rtl $(SLOT_START_SRC)/tb $(SLOT_START_LATE)/
	sed -i -e 's/(rst || run_start || run_busy)/(rst || run_start || run_busy || busy_tail)/' \
	    -e '/^  localparam int TAP_LAG = /a\  logic busy_tail;' \
	    -e '/^endmodule/i\  always_ff @(posedge clk) busy_tail <= run_busy;\n' $(SLOT_START_LATE)/rtl/front.sv
	test $$(grep -c 'busy_tail' $(SLOT_START_LATE)/rtl/front.sv) = 3
	touch $@

$(SLOT_START_TWO)/.patched: $(SLOT_START_SRC)/.patched
	rm -rf $(SLOT_START_TWO)
	mkdir -p $(SLOT_START_TWO)
	cp -r $(SLOT_START_SRC)/rtl $(SLOT_START_SRC)/tb $(SLOT_START_TWO)/
	sed -i -e '0,/slot_cycle <= 8.d0;/s//slot_cycle <= 8\x27d2;/' $(SLOT_START_TWO)/rtl/lane_feed.sv
	test $$(grep -c "slot_cycle <= 8'd2;" $(SLOT_START_TWO)/rtl/lane_feed.sv) = 1
	test $$(grep -c "slot_cycle <= 8'd0;" $(SLOT_START_TWO)/rtl/lane_feed.sv) = 1
	touch $@

.PHONY: lp-slot-start lp-slot-start-bad slot-start-tests
.NOTPARALLEL: lp-slot-start lp-slot-start-bad

slot-start-tests:
	test -n "$(SLOT_START_TESTS)"
	test -z "$(filter UNREADABLE,$(SLOT_START_TESTS))"

# every run must pass the bench, and every lane_feed instance must have checked at least one run start
lp-slot-start: slot-start-tests $(foreach test,$(SLOT_START_TESTS),$(SLOT_START_DIR)/lp/$(test).log)
	status=0; \
	for log in $(filter %.log,$^); do \
	    echo "$$log:"; grep -E '^(BENCH (PASS|FAIL)|SLOT START|SIM EXIT)' $$log; \
	    grep -q '^SIM EXIT 0$$' $$log && grep -q '^BENCH PASS' $$log && ! grep -q 'SLOT START FAIL' $$log || status=1; \
	    grep -q '^SLOT START CHECKED [1-9]' $$log && ! grep -q '^SLOT START CHECKED 0 ' $$log || status=1; \
	done; exit $$status

# The checker must stop every run of the faulty copies with its own message. On release 1.1 the first run start
# after reset already fails, so the copy that stops late shows the clause on later run starts, and the copy
# that resets to 2 shows the test of slot count 2 itself.
SLOT_START_BAD_LOGS = $(foreach test,$(SLOT_START_BAD_TESTS),$(SLOT_START_DIR)/release11/$(test).log \
    $(SLOT_START_DIR)/bad_late/$(test).log $(SLOT_START_DIR)/bad_two/$(test).log)

lp-slot-start-bad: $(SLOT_START_BAD_LOGS)
	status=0; \
	for log in $^; do \
	    case $$log in \
	        */release11/*) reason='at the first run start after reset, expected 0' ;; \
	        */bad_late/*) reason='as at the end of the previous run' ;; \
	        *) reason=': slot count 2$$' ;; \
	    esac; \
	    echo "$$log:"; grep -E '^(BENCH (PASS|FAIL)|SIM EXIT)|SLOT START' $$log; \
	    grep -q "SLOT START FAIL .*$$reason" $$log && ! grep -q '^SIM EXIT 0$$' $$log && \
	        ! grep -q '^BENCH PASS' $$log || status=1; \
	done; exit $$status
