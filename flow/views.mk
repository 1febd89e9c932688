VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR = build/views
VIEWS_SDC = constraints/ivanhoe_tre.sdc
VIEWS_PINS = doc/ivanhoe_tre.pins
VIEWS_EXE = $(or $(OPENROAD_EXE),openroad)
VIEWS_SDC_EXE ?= $(VIEWS_EXE)
VIEWS_THREADS = 4
VIEWS = $(addprefix $(VIEWS_DIR)/ivanhoe_tre,.gds .lef _ss.lib _ff.lib .v .spef _ss.sdc _ff.sdc .pins)
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def
VIEWS_SPEF = $(VIEWS_RESULTS)/6_final.spef

.PHONY: views views-pins views-timing-check views-sdc-check views-check-bad views-checks

views: $(VIEWS)
	python3 scripts/check_views.py $(VIEWS_DIR) $(VIEWS_DEF) $(VIEWS_PINS)

# copies of the final layout
$(VIEWS_DIR)/ivanhoe_tre.gds: $(VIEWS_RESULTS)/6_final.gds
$(VIEWS_DIR)/ivanhoe_tre.v: $(VIEWS_RESULTS)/6_final.v
$(VIEWS_DIR)/ivanhoe_tre.spef: $(VIEWS_SPEF)
$(addprefix $(VIEWS_DIR)/ivanhoe_tre,.gds .v .spef):
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# abstract, timing models and constraints, each in a session of its own
# The sessions run one after another, so that no more than VIEWS_THREADS threads are used.
define views_session
mkdir -p $(VIEWS_DIR)/logs
VIEWS_DEF=$(VIEWS_DEF) $(1) \
	$(or $(4),$(VIEWS_EXE)) -no_init -threads $(VIEWS_THREADS) -exit $(2) > $(VIEWS_DIR)/logs/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/logs/$(3).log; exit 1; }
endef

$(VIEWS_DIR)/ivanhoe_tre.lef: $(VIEWS_DEF) flow/views_lef.tcl flow/views_load.tcl
	$(call views_session,VIEWS_LEF=$@,flow/views_lef.tcl,lef)

$(VIEWS_DIR)/ivanhoe_tre_%.lib: $(VIEWS_DEF) $(VIEWS_SPEF) $(VIEWS_SDC) flow/views_timing.tcl \
		flow/views_load.tcl | $(VIEWS_DIR)/ivanhoe_tre.lef
	$(call views_session,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIB=$@,flow/views_timing.tcl,timing_$*)

$(VIEWS_DIR)/ivanhoe_tre_ff.lib: | $(VIEWS_DIR)/ivanhoe_tre_ss.lib

$(VIEWS_DIR)/ivanhoe_tre_%.sdc: $(VIEWS_DEF) $(VIEWS_SPEF) $(VIEWS_SDC) flow/views_sdc.tcl flow/views_load.tcl \
		| $(VIEWS_DIR)/ivanhoe_tre_ff.lib
	$(call views_session,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) \
	    VIEWS_SDC_OUT=$@,flow/views_sdc.tcl,sdc_$*,$(VIEWS_SDC_EXE))

$(VIEWS_DIR)/ivanhoe_tre_ff.sdc: | $(VIEWS_DIR)/ivanhoe_tre_ss.sdc

# pin order, and the committed copy that the views are checked against
$(VIEWS_DIR)/ivanhoe_tre.pins: $(VIEWS_DEF) scripts/pin_order.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_order.py $< $@

views-pins: $(VIEWS_DIR)/ivanhoe_tre.pins
	cp $< $(VIEWS_PINS)

# the timing models against flat timing of the hand-off netlist and parasitics, one corner a session
VIEWS_CHECKS = $(VIEWS_DIR)/checks
VIEWS_TOLERANCE = 3

$(VIEWS_CHECKS)/flat_%.txt: $(VIEWS_DIR)/ivanhoe_tre.v $(VIEWS_DIR)/ivanhoe_tre.spef $(VIEWS_SDC) \
		scripts/check_lib_ports.tcl
	mkdir -p $(VIEWS_CHECKS)
	PORTS_CORNER=$* PORTS_FLAT=$@.part PORTS_NETLIST=$(VIEWS_DIR)/ivanhoe_tre.v PORTS_SPEF=$(VIEWS_DIR)/ivanhoe_tre.spef \
	    PORTS_SDC=$(VIEWS_SDC) openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/check_lib_ports.tcl \
	    > $(VIEWS_CHECKS)/flat_$*.log 2>&1 || { tail -20 $(VIEWS_CHECKS)/flat_$*.log; exit 1; }
	mv $@.part $@

$(VIEWS_CHECKS)/flat_ff.txt: | $(VIEWS_CHECKS)/flat_ss.txt

views-timing-check: $(VIEWS_DIR)/ivanhoe_tre_ss.lib $(VIEWS_DIR)/ivanhoe_tre_ff.lib \
		$(VIEWS_CHECKS)/flat_ss.txt $(VIEWS_CHECKS)/flat_ff.txt
	python3 scripts/check_lib_ports.py --tolerance $(VIEWS_TOLERANCE) \
	    $(VIEWS_DIR)/ivanhoe_tre_ss.lib $(VIEWS_CHECKS)/flat_ss.txt \
	    $(VIEWS_DIR)/ivanhoe_tre_ff.lib $(VIEWS_CHECKS)/flat_ff.txt

# the hand-off constraints read alone against the project's, read through the budget script, at each corner
define sdc_check
CHECK_CORNER=$(1) CHECK_ROLE=$(2) CHECK_SDC=$(3) CHECK_SLACKS=$(VIEWS_CHECKS)/slacks_$(1).txt \
	CHECK_NETLIST=$(VIEWS_DIR)/ivanhoe_tre.v CHECK_SPEF=$(VIEWS_DIR)/ivanhoe_tre.spef \
	openroad -no_init -threads $(VIEWS_THREADS) -exit flow/views_sdc_check.tcl > $(VIEWS_CHECKS)/sdc_$(4)_$(1).log 2>&1
endef

$(VIEWS_CHECKS)/slacks_%.txt: $(VIEWS_DIR)/ivanhoe_tre.v $(VIEWS_DIR)/ivanhoe_tre.spef $(VIEWS_SDC) \
		flow/views_sdc_check.tcl
	mkdir -p $(VIEWS_CHECKS)
	$(call sdc_check,$*,project,$(VIEWS_SDC),project) || { tail -20 $(VIEWS_CHECKS)/sdc_project_$*.log; exit 1; }

views-sdc-check: $(VIEWS_DIR)/ivanhoe_tre_ss.sdc $(VIEWS_DIR)/ivanhoe_tre_ff.sdc $(VIEWS_CHECKS)/slacks_ss.txt \
		$(VIEWS_CHECKS)/slacks_ff.txt
	for corner in ss ff; do \
	    $(call sdc_check,$$corner,handoff,$(VIEWS_DIR)/ivanhoe_tre_$$corner.sdc,handoff); status=$$?; \
	    grep -E '^(PASS|FAIL|worst)' -A10 $(VIEWS_CHECKS)/sdc_handoff_$$corner.log | grep -v '^\[' ; \
	    [ $$status -eq 0 ] || failed=1; \
	done; exit $${failed:-0}

# each check seen failing on a view with one fault: a moved LEF pin, a GDS and a LEF shape on M8, a model with one
# setup arc 10 ps off, and constraints whose budgets have lost their reference pins
VIEWS_BAD = $(VIEWS_DIR)/bad

views-check-bad: $(VIEWS) $(VIEWS_CHECKS)/flat_ss.txt $(VIEWS_CHECKS)/slacks_ss.txt
	mkdir -p $(VIEWS_BAD)
	for kind in moved_pin gds_m8 lef_m8; do \
	    python3 scripts/check_views.py --spoil $$kind $(VIEWS_DIR) $(VIEWS_BAD)/$$kind || exit 1; \
	    if python3 scripts/check_views.py $(VIEWS_BAD)/$$kind $(VIEWS_DEF) $(VIEWS_PINS) > $(VIEWS_BAD)/$$kind.log; then \
	        echo "the views check passed the bad view $$kind"; exit 1; fi; \
	    grep '^FAIL' $(VIEWS_BAD)/$$kind.log; \
	done
	perl -0pe 's/(pin\("cap_tvalid"\).*?timing_type : setup_rising;.*?values\(")(-?[\d.]+)/$$1 . ($$2 + 10)/se' \
	    $(VIEWS_DIR)/ivanhoe_tre_ss.lib > $(VIEWS_BAD)/ivanhoe_tre_ss.lib
	if python3 scripts/check_lib_ports.py --tolerance $(VIEWS_TOLERANCE) $(VIEWS_BAD)/ivanhoe_tre_ss.lib \
	    $(VIEWS_CHECKS)/flat_ss.txt > $(VIEWS_BAD)/lib_arc.log; then \
	    echo "the model check passed an edited arc"; exit 1; fi
	grep -E 'FAIL' $(VIEWS_BAD)/lib_arc.log
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/ivanhoe_tre_ss.sdc > $(VIEWS_BAD)/ivanhoe_tre_ss.sdc
	if $(call sdc_check,ss,handoff,$(VIEWS_BAD)/ivanhoe_tre_ss.sdc,bad); then \
	    echo "the constraints check passed budgets without reference pins"; exit 1; fi
	grep -E '^FAIL' -A3 $(VIEWS_CHECKS)/sdc_bad_ss.log

views-checks: views views-timing-check views-sdc-check views-check-bad
