DROP_DIR := build/eco1/unit
DROP_SRC := build/eco1/src
DROP_BENCH := tests/unit/drop_counter_tb.sv
DROP_RTL := $(addprefix $(DROP_SRC)/rtl/,clock_gate.sv word_split.sv) tests/unit/models/icg_cell.sv
DROP_SIM := poppy sim --top drop_counter_tb --seed 1 --threads 1 --build-threads 4

.PHONY: drop-counter-test drop-counter-test-wrapping

# saturating drop counter of the patched capture, at a width of 4
drop-counter-test: $(DROP_SRC)/.patched
	mkdir -p $(DROP_DIR)
	$(DROP_SIM) $(DROP_BENCH) $(DROP_SRC)/rtl/capture.sv $(DROP_RTL) \
	    > $(DROP_DIR)/drop_counter.log 2>&1 || { tail -n 25 $(DROP_DIR)/drop_counter.log; exit 1; }
	grep 'drop_counter_tb: PASS' $(DROP_DIR)/drop_counter.log

# the same test on a counter that wraps, without the saturation term in its enable, where it must fail
$(DROP_DIR)/wrapping/capture.sv: $(DROP_SRC)/.patched
	mkdir -p $(@D)
	sed 's/ && !drop_full)/)/' $(DROP_SRC)/rtl/capture.sv > $@.tmp
	grep -q 'enable *(rst || (beat_valid && !armed)),' $@.tmp
	mv $@.tmp $@

drop-counter-test-wrapping: $(DROP_DIR)/wrapping/capture.sv
	! $(DROP_SIM) $(DROP_BENCH) $< $(DROP_RTL) > $(DROP_DIR)/wrapping/drop_counter.log 2>&1
	grep 'drop_counter_tb: FAIL' $(DROP_DIR)/wrapping/drop_counter.log
