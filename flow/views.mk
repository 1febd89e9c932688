VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR = build/views
VIEWS_SDC = constraints/ivanhoe_tre.sdc
VIEWS_PINS = doc/ivanhoe_tre.pins
VIEWS_EXE = $(or $(OPENROAD_EXE),openroad)
VIEWS_THREADS = 4
VIEWS = $(addprefix $(VIEWS_DIR)/ivanhoe_tre,.gds .lef _ss.lib _ff.lib .v .spef .sdc .pins)

.PHONY: views views-pins

views: $(VIEWS)
	python3 scripts/check_views.py $(VIEWS_DIR) $(VIEWS_RESULTS)/6_final.def $(VIEWS_PINS)

# copies of the final layout and of the constraints
$(VIEWS_DIR)/ivanhoe_tre.gds: $(VIEWS_RESULTS)/6_final.gds
$(VIEWS_DIR)/ivanhoe_tre.v: $(VIEWS_RESULTS)/6_final.v
$(VIEWS_DIR)/ivanhoe_tre.spef: $(VIEWS_RESULTS)/6_final.spef
$(VIEWS_DIR)/ivanhoe_tre.sdc: $(VIEWS_SDC)
$(addprefix $(VIEWS_DIR)/ivanhoe_tre,.gds .v .spef .sdc):
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# abstract and timing models, each in a session of its own
# The sessions run one after another, so that no more than VIEWS_THREADS threads are used.
define views_session
mkdir -p $(VIEWS_DIR)/logs
VIEWS_DEF=$(VIEWS_RESULTS)/6_final.def $(1) \
	$(VIEWS_EXE) -no_init -threads $(VIEWS_THREADS) -exit $(2) > $(VIEWS_DIR)/logs/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/logs/$(3).log; exit 1; }
endef

$(VIEWS_DIR)/ivanhoe_tre.lef: $(VIEWS_RESULTS)/6_final.def flow/views_lef.tcl flow/views_load.tcl
	$(call views_session,VIEWS_LEF=$@,flow/views_lef.tcl,lef)

VIEWS_SPEF = $(VIEWS_RESULTS)/6_final.spef
$(VIEWS_DIR)/ivanhoe_tre_%.lib: $(VIEWS_RESULTS)/6_final.def $(VIEWS_SPEF) $(VIEWS_SDC) flow/views_timing.tcl \
		flow/views_load.tcl | $(VIEWS_DIR)/ivanhoe_tre.lef
	$(call views_session,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIB=$@,flow/views_timing.tcl,timing_$*)

$(VIEWS_DIR)/ivanhoe_tre_ff.lib: | $(VIEWS_DIR)/ivanhoe_tre_ss.lib

# pin order, and the committed copy that the views are checked against
$(VIEWS_DIR)/ivanhoe_tre.pins: $(VIEWS_RESULTS)/6_final.def scripts/pin_order.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_order.py $< $@

views-pins: $(VIEWS_DIR)/ivanhoe_tre.pins
	cp $< $(VIEWS_PINS)
