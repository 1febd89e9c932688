# release 1.2: the gated clock of each SRAM macro against its access cycles, with tests/lp/memory_clocks.sv bound
# into the top of the bench's RTL simulation
LP_SRC ?= build/lp/src
LP_CLOCKS_DIR := build/lp/memory_clocks
LP_CLOCKS_CHECKER := tests/lp/memory_clocks.sv
LP_CLOCKS_CELLS := tests/unit/models/icg_cell.sv
LP_CLOCKS_BENCH := ivanhoe_tb_pkg.sv cfg_master.sv capture_driver.sv result_receiver.sv ivanhoe_tre_tb.sv
LP_CLOCKS_SIM := poppy sim --top ivanhoe_tre_tb --threads 1 --build-threads 4 --seed 1
LP_CLOCKS_TESTS := workload collisions
# faulty copies: every wrapper's gate enable tied to 1, and the replica wrapper's run tied to 1
LP_CLOCKS_ENABLE := $(LP_CLOCKS_DIR)/bad_enable/src
LP_CLOCKS_RUN := $(LP_CLOCKS_DIR)/bad_run/src

# one run of the test $* on the source tree $(1), kept only once the checker has printed its verdict, which it
# also does when the bench fails; the simulator's exit status is the log's last line
define lp_clocks_run
	mkdir -p $(@D)
	rm -f $@ $@.part
	{ $(LP_CLOCKS_SIM) $(1)/rtl/*.sv $(LP_CLOCKS_CELLS) $(1)/tb/models/*.sv $(addprefix $(1)/tb/,$(LP_CLOCKS_BENCH)) \
	    $(LP_CLOCKS_CHECKER) +test=$* +period_ns=0.709; echo "SIM EXIT $$?"; } > $@.part 2>&1
	grep -q '^MEMORY CLOCKS \(PASS\|FAIL\)' $@.part || { tail -n 25 $@.part; exit 1; }
	mv $@.part $@
endef

$(LP_CLOCKS_DIR)/lp/%.log: $(LP_SRC)/.patched $(LP_CLOCKS_CHECKER) $(LP_CLOCKS_CELLS)
	$(call lp_clocks_run,$(LP_SRC))

$(LP_CLOCKS_DIR)/bad_enable/%.log: $(LP_CLOCKS_ENABLE)/.patched $(LP_CLOCKS_CHECKER) $(LP_CLOCKS_CELLS)
	$(call lp_clocks_run,$(LP_CLOCKS_ENABLE))

$(LP_CLOCKS_DIR)/bad_run/%.log: $(LP_CLOCKS_RUN)/.patched $(LP_CLOCKS_CHECKER) $(LP_CLOCKS_CELLS)
	$(call lp_clocks_run,$(LP_CLOCKS_RUN))

$(LP_CLOCKS_ENABLE)/.patched: $(LP_SRC)/.patched
	rm -rf $(LP_CLOCKS_ENABLE)
	mkdir -p $(LP_CLOCKS_ENABLE)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_CLOCKS_ENABLE)/
	sed -i -e "s/^\( *\.enable *\)(.*)/\1(1'b1)/" $(LP_CLOCKS_ENABLE)/rtl/sram_256x32.sv \
	    $(LP_CLOCKS_ENABLE)/rtl/sram_256x64.sv
	for wrapper in sram_256x32 sram_256x64; do \
	    test $$(grep -c "^ *\.enable *(1'b1)," $(LP_CLOCKS_ENABLE)/rtl/$$wrapper.sv) = 1 || exit 1; \
	    test $$(grep -c '\.enable' $(LP_CLOCKS_ENABLE)/rtl/$$wrapper.sv) = 1 || exit 1; \
	done
	touch $@

$(LP_CLOCKS_RUN)/.patched: $(LP_SRC)/.patched
	rm -rf $(LP_CLOCKS_RUN)
	mkdir -p $(LP_CLOCKS_RUN)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_CLOCKS_RUN)/
	sed -i -e "s/^\( *\.run *\)(replica_run)/\1(1'b1)/" $(LP_CLOCKS_RUN)/rtl/replica_store.sv
	test $$(grep -c "^ *\.run *(1'b1)," $(LP_CLOCKS_RUN)/rtl/replica_store.sv) = 1
	! grep -q '(replica_run)' $(LP_CLOCKS_RUN)/rtl/replica_store.sv
	touch $@

.PHONY: lp-memory-clocks lp-memory-clocks-bad
.NOTPARALLEL: lp-memory-clocks lp-memory-clocks-bad

# both runs must pass the bench and the checker
lp-memory-clocks: $(foreach test,$(LP_CLOCKS_TESTS),$(LP_CLOCKS_DIR)/lp/$(test).log)
	status=0; \
	for log in $^; do \
	    echo "$$log:"; grep -E '^(BENCH (PASS|FAIL)|MEMORY CLOCK|SIM EXIT)' $$log; \
	    grep -q '^SIM EXIT 0$$' $$log && grep -q '^BENCH PASS' $$log && grep -q '^MEMORY CLOCKS PASS' $$log || status=1; \
	done; exit $$status

# the checker must fail every run of the faulty copies, whatever the bench says
LP_CLOCKS_BAD_LOGS = $(foreach test,$(LP_CLOCKS_TESTS),$(LP_CLOCKS_DIR)/bad_enable/$(test).log) \
    $(LP_CLOCKS_DIR)/bad_run/collisions.log

lp-memory-clocks-bad: $(LP_CLOCKS_BAD_LOGS)
	status=0; \
	for log in $^; do \
	    echo "$$log:"; grep -E '^(BENCH (PASS|FAIL)|MEMORY CLOCKS (PASS|FAIL))' $$log; \
	    grep -q '^MEMORY CLOCKS FAIL' $$log || status=1; \
	done; exit $$status
