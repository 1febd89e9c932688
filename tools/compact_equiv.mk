# release 3.0: equivalence of the final netlist with release 1.2's RTL, the spare cells included
# The spares are proved in the first job, where their gate, closed in func, and their open outputs leave every
# compared point alone. The second job refuses a clock gate whose enable is tied, so the spare cells are taken off
# both of its netlists, and each spare flop becomes a wire from SI to QN along its chain.
compact-final-equiv: $(LP_SRC)/.patched
	$(MAKE) compact-final-equiv-jobs RTL="$(LP_RTL)" SYNTH_DIR=$(LP_DIR)/synth FLOW_VARIANT=$(COMPACT_VARIANT) \
	    FINAL_EQUIV_DIR=$(COMPACT_DIR)/equiv_final

.PHONY: compact-final-equiv compact-final-equiv-jobs
compact-final-equiv-jobs: $(FINAL_EQUIV_DIR)/in/ref.v
	rm -rf $(FINAL_EQUIV_DIR)/in/hints $(FINAL_EQUIV_DIR)/copies
	mkdir -p $(FINAL_EQUIV_DIR)/copies/in
	perl -0pe '$(FINAL_EQUIV_STRIP)' $(FLOW_RESULTS)/6_final.v > $(FINAL_EQUIV_DIR)/copies/in/ivanhoe_tre.v
	python3 scripts/fold_clock_gates.py $(FINAL_EQUIV_DIR)/copies/in/ivanhoe_tre.v $(FINAL_EQUIV_DIR)/in/folded.v
	cp $(FINAL_EQUIV_DIR)/in/folded.v $(FINAL_EQUIV_DIR)/copies/in/folded.v
	for netlist in folded ivanhoe_tre; do \
	    python3 scripts/strip_spares.py $(FINAL_EQUIV_DIR)/copies/in/$$netlist.v $(FINAL_EQUIV_DIR)/copies/in/$$netlist.v \
	        || exit 1; \
	done
	cp -r $(SYNTH_DIR)/equiv/in/hints $(FINAL_EQUIV_DIR)/in/hints
	perl -0pe '$(FINAL_EQUIV_STRIP)' $(FINAL_EQUIV_SYNTH) > $(FINAL_EQUIV_DIR)/in/hints/synthesized.v
	printf '%s\n' \
	    "middle cells cells.v ivanhoe_tre" \
	    "middle adders adders.v ivanhoe_tre" \
	    "middle mapped mapped.v ivanhoe_tre" \
	    "middle synthesized synthesized.v ivanhoe_tre" \
	    "guide cells adders mapped synthesized" > $(FINAL_EQUIV_DIR)/in/hints/hints.lec
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/folded.v', 'in/ref.v.boxes']" \
	    $(FINAL_EQUIV_KEYS) \
	    "mode: replace" \
	    "reset: {rst_core_n: 0, rst_cfg_n: 0}" \
	    "reset_cycles: 8" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "hints: ['in/hints']" > $(FINAL_EQUIV_DIR)/job.yaml
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/folded.v']" \
	    "  - ['in/ivanhoe_tre.v']" \
	    $(FINAL_EQUIV_KEYS) \
	    "registers: paired" \
	    "controls: plain" \
	    "cloned_gates: allow" > $(FINAL_EQUIV_DIR)/copies/job.yaml
	cd $(FINAL_EQUIV_DIR) && cd "$$(pwd -P)" && eqcheck --config job.yaml
	cd $(FINAL_EQUIV_DIR)/copies && cd "$$(pwd -P)" && eqcheck --config job.yaml
