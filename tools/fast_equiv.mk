# equivalence of the grade with release 1.1
# The grade keeps every register of release 1.1 and changes only the logic between them, so its synthesized
# netlist is proved against release 1.1's RTL with free registers, guided by the stages of the grade's own
# synthesis. Without them the search had found no relation after 2,322 s.
FAST_EQUIV_DIR = $(FAST_DIR)/equiv_release11

.PHONY: fast-equiv-release11
fast-equiv-release11: fast-synth eco1-sources
	$(MAKE) $(ECO1_DIR)/synth/equiv/in/ref.v RTL="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_DIR)/synth
	rm -rf $(FAST_EQUIV_DIR)
	mkdir -p $(FAST_EQUIV_DIR)/in
	cp $(ECO1_DIR)/synth/equiv/in/ref.v $(ECO1_DIR)/synth/equiv/in/ref.v.boxes $(FAST_EQUIV_DIR)/in/
	cp $(FAST_DIR)/synth/ivanhoe_tre.v $(FAST_EQUIV_DIR)/in/grade.v
	cp -r $(FAST_DIR)/synth/equiv/in/hints $(FAST_EQUIV_DIR)/in/hints
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/grade.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'ivanhoe_tre'" \
	    "verilog_design2_top: 'ivanhoe_tre'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(strip $(ASAP7_SS_LIBS)))]" \
	    "mode: replace" \
	    "reset: {rst_core_n: 0, rst_cfg_n: 0}" \
	    "reset_cycles: 8" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_cfg']" \
	    "control_rule: off" \
	    "clock_gates: as_enables" \
	    "hints: ['in/hints']" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" \
	    "threads: $(SYNTH_THREADS)" \
	    "budget_wall_s: 3600" > $(FAST_EQUIV_DIR)/job.yaml
	cd $(FAST_EQUIV_DIR) && cd "$$(pwd -P)" && eqcheck --config job.yaml
