SYNTH_DIR := build/synth
SYNTH_THREADS := 4
SYNTH_FLAVOURS ?= LVT RVT
SYNTH_SDC := constraints/ivanhoe_tre.sdc

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach flavour,$(SYNTH_FLAVOURS),\
	    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/fakeram_256x64.lib \
	$(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# synthesis
# the settings file changes only when LANES or the flavours do, so that a new setting rebuilds the netlist
SYNTH_SETTINGS := LANES=$(LANES) FLAVOURS=$(SYNTH_FLAVOURS)
$(shell mkdir -p $(SYNTH_DIR) && echo '$(SYNTH_SETTINGS)' | cmp -s - $(SYNTH_DIR)/settings.txt || \
    echo '$(SYNTH_SETTINGS)' > $(SYNTH_DIR)/settings.txt)

$(SYNTH_DIR)/ivanhoe_tre.v: $(RTL) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_DIR)/settings.txt
	mkdir -p $(SYNTH_DIR)/equiv/in
	rm -rf $(SYNTH_DIR)/equiv/in/hints
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) \
	    "$(LANES)" "$(SYNTH_FLAVOURS)" $(SYNTH_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1
	cp $(SYNTH_SDC) $(SYNTH_DIR)/ivanhoe_tre.sdc

# equivalence of the netlist with the RTL
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder of
# equiv/ with its inputs in equiv/in/.
EQUIV_DIR = $(realpath $(SYNTH_DIR))/equiv

$(SYNTH_DIR)/equiv/in/ref.v: $(RTL) $(SYNTH_DIR)/settings.txt
	mkdir -p $(SYNTH_DIR)/equiv/in
	gatesyn ref --top ivanhoe_tre $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(ASAP7_SS_LIBS)) \
	    --findings $(SYNTH_DIR)/equiv/in/ref.findings -o $@ $(RTL) > $(SYNTH_DIR)/equiv/ref.log 2>&1

$(SYNTH_DIR)/equiv/job.yaml: $(SYNTH_DIR)/ivanhoe_tre.v $(SYNTH_DIR)/equiv/in/ref.v
	cp $(SYNTH_DIR)/ivanhoe_tre.v $(SYNTH_DIR)/equiv/in/ivanhoe_tre.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/ivanhoe_tre.v', 'in/ref.v.boxes']" \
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
	    "budget_wall_s: 5400" > $@

synth-equiv: $(SYNTH_DIR)/equiv/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

comma := ,

# equivalence of the final netlist with the RTL
# The router sizes and buffers with every flavour, so the job reads the SLVT libraries as well.
FINAL_EQUIV_DIR ?= build/equiv_final
# the synthesized netlist that the layout started from, the last stage of the hints
FINAL_EQUIV_SYNTH ?= $(FLOW_RESULTS)/1_2_yosys.v
FINAL_EQUIV_LIBS := $(foreach flavour,LVT RVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(foreach flavour,LVT RVT SLVT,\
	    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIB_DIR)/fakeram_256x64.lib \
	$(ASAP7_LIB_DIR)/fakeram7_256x32.lib

$(FINAL_EQUIV_DIR)/in/ref.v: $(RTL) $(SYNTH_DIR)/settings.txt
	mkdir -p $(FINAL_EQUIV_DIR)/in
	gatesyn ref --top ivanhoe_tre $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(FINAL_EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(FINAL_EQUIV_DIR)/in/ref.findings -o $@ $(RTL) \
	    > $(FINAL_EQUIV_DIR)/ref.log 2>&1

# The scan chains are compared in functional mode, with scan_en held low and scan_out taken off both designs.
# test_mode stays a compared input, because the RTL gives it the reset bypass of both synchronizers.
FINAL_EQUIV_STRIP := s/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/^(\s*)output(\s+\[15:0\]\s+scan_out;)/$$1wire$$2/m

# The clock tree copies clock gates once for each further quadrant, and a job with free registers finds no
# relation behind the copies. The proof is therefore split at a netlist with the copies folded back: the RTL
# against that netlist with free registers, whose hints end with the synthesized netlist that the flow started
# from, then that netlist against the final one register by register, where copies of a gate are allowed.
FINAL_EQUIV_KEYS = \
	"verilog_design1_top: 'ivanhoe_tre'" \
	"verilog_design2_top: 'ivanhoe_tre'" \
	"liberty_files: [$(subst $() ,$(comma) ,$(strip $(FINAL_EQUIV_LIBS)))]" \
	"constants: {scan_en: 0}" \
	"clock: ['clk_core', 'clk_cfg']" \
	"control_rule: off" \
	"clock_gates: as_enables" \
	"report_json: 'report.json'" \
	"log_file: 'equiv.log'" \
	"threads: $(SYNTH_THREADS)" \
	"budget_wall_s: 1800"

.PHONY: final-equiv
final-equiv: $(FINAL_EQUIV_DIR)/in/ref.v
	rm -rf $(FINAL_EQUIV_DIR)/in/hints $(FINAL_EQUIV_DIR)/copies
	mkdir -p $(FINAL_EQUIV_DIR)/copies/in
	perl -0pe '$(FINAL_EQUIV_STRIP)' $(FLOW_RESULTS)/6_final.v > $(FINAL_EQUIV_DIR)/copies/in/ivanhoe_tre.v
	python3 scripts/fold_clock_gates.py $(FINAL_EQUIV_DIR)/copies/in/ivanhoe_tre.v $(FINAL_EQUIV_DIR)/in/folded.v
	cp $(FINAL_EQUIV_DIR)/in/folded.v $(FINAL_EQUIV_DIR)/copies/in/folded.v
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

# layout flow
# The router takes OpenROAD's commands and runs the stock flow's scripts unchanged. OpenROAD cannot read its
# databases, so pictures and sign-off are given the DEF that each stage writes.
OPENROAD_EXE := $(shell command -v laypnr)
# the final report's timer settings of the router, sourced by flow/post_final.tcl
export FINAL_TIMER_HOOK := $(CURDIR)/tools/final_timer.tcl
