RTL := $(sort $(wildcard rtl/*.sv))

# LANES on the command line overrides the top's default
LANES ?=

.PHONY: synth synth-equiv
synth: build/synth/ivanhoe_tre.v

include tools/tools.mk
include tools/reset_sim.mk
include tools/scan_sim.mk
include tools/drop_counter.mk
include tools/fast_equiv.mk
include tools/latency_sim.mk
include tools/lp_clock_sim.mk
include tools/slot_start.mk
include tools/memory_clocks_netlist.mk
include tools/compact_equiv.mk
include flow/flow.mk
include flow/views.mk
include flow/eco1.mk
include flow/fast.mk
include flow/lp.mk
include flow/compact.mk

# own checks on the synthesized netlist
.PHONY: check-netlist
check-netlist: build/synth/ivanhoe_tre.v
	python3 scripts/vt_mix.py build/synth/ivanhoe_tre.v
	python3 scripts/broadcast_depth.py build/synth/ivanhoe_tre.v

# continuous integration: the function checks of sign-off, the netlist checks and the flow as far as it goes
SIGNOFF_CONFIG := signoff/ivanhoe_tre.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow ci-early ci-eco1 ci-fast ci-lp ci-chain-base ci-chain-compact ci-rebuilt \
	ci-inputs-bad

# Release 1.0 with the release 1.1 ECO runs on cores 0-7 beside release 3.0 on cores 8-14. Releases 2.0 and 1.2
# are rebuilt only where one of their inputs differs from their release commit, after both chains, on cores
# 0-7. They wait for release 3.0 too, because its chain builds release 1.2's sources and netlist and its checks
# write into the same build folders as theirs.
CI_BASE_CORES = 0-7
CI_COMPACT_CORES = 8-14
CI_DIR = build/ci
CI_STEPS = $(CI_DIR)/steps.txt
CI_REBUILT = 2.0:ci-fast 1.2:ci-lp

# one timed step: its name, then its command
define ci_step
start=$$(date +%s); $(2); status=$$?; \
printf '%s\t%s\t%s\t%s\n' "$(1)" "$(CI_CORES)" $$(($$(date +%s) - start)) $$status >> $(CI_STEPS); \
[ $$status = 0 ]
endef

# the rebuild decision of a release, kept in $(CI_DIR)/rebuilt.txt
define ci_decide
taskset -c $(CI_BASE_CORES) python3 scripts/release_inputs.py --compare $(1) > $(CI_DIR)/inputs_$(1).txt 2>&1; \
status=$$?; verdict=$$(tail -n 1 $(CI_DIR)/inputs_$(1).txt); \
case $$status in \
    0) echo "release $(1) not rebuilt: $$verdict";; \
    1) echo "release $(1) rebuilt: $$verdict"; sed -e '$$d' -e 's/^/    /' $(CI_DIR)/inputs_$(1).txt; \
       echo $(2) >> $(CI_DIR)/rebuilt.txt;; \
    *) echo "release $(1) rebuilt, and CI fails: its inputs could not be compared ($$verdict)"; \
       echo $(2) >> $(CI_DIR)/rebuilt.txt; echo $(1) >> $(CI_DIR)/undecided.txt;; \
esac
endef

# The chains print through sed, so that each line carries its chain's name, and keep their exit status in files.
# Release 1.1's patched sources are made before they start, because the checks of both chains may read them.
ci: CI_CORES = $(CI_BASE_CORES)
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start.txt
	@$(call ci_step,release-inputs,$(foreach release,$(CI_REBUILT),\
	    $(call ci_decide,$(word 1,$(subst :, ,$(release))),$(word 2,$(subst :, ,$(release))));) true)
	-mkdir -p $(CI_DIR); \
	$(call ci_step,ci-inputs-bad,taskset -c $(CI_BASE_CORES) $(MAKE) --no-print-directory ci-inputs-bad)
	-$(call ci_step,eco1-sources,taskset -c $(CI_BASE_CORES) $(MAKE) --no-print-directory eco1-sources)
	{ taskset -c $(CI_BASE_CORES) $(MAKE) --no-print-directory ci-chain-base CI_CORES=$(CI_BASE_CORES); \
	    echo $$? > $(CI_DIR)/base.status; } 2>&1 | tee $(CI_DIR)/base.log | sed -u 's/^/[base] /' & \
	{ taskset -c $(CI_COMPACT_CORES) $(MAKE) --no-print-directory ci-chain-compact CI_CORES=$(CI_COMPACT_CORES); \
	    echo $$? > $(CI_DIR)/compact.status; } 2>&1 | tee $(CI_DIR)/compact.log | sed -u 's/^/[compact] /' & \
	wait
	if [ "$$(cat $(CI_DIR)/base.status 2>/dev/null)" = 0 ]; then \
	    taskset -c $(CI_BASE_CORES) $(MAKE) --no-print-directory ci-rebuilt CI_CORES=$(CI_BASE_CORES); \
	    echo $$? > $(CI_DIR)/rebuilt.status; \
	fi
	@$(ci_report)

# the compare of inputs seen failing in a work tree of the checkout's commit, against a list recorded there: on a
# changed source, a missing configuration and a corrupt list
# The commit checked out is used, rather than a release commit, so that a clone without history runs it too.
CI_INPUTS_TREE = $(CI_DIR)/inputs_tree
CI_INPUTS_LIST = runs/release_inputs_head.txt

define ci_expect
(cd $(CI_INPUTS_TREE) && python3 scripts/release_inputs.py --compare 1.2 --list $(CI_INPUTS_LIST)) \
    > $(CI_DIR)/inputs_bad.txt 2>&1; \
status=$$?; echo "$(1): exit $$status, $$(tail -n 1 $(CI_DIR)/inputs_bad.txt)"; [ $$status = $(2) ]
endef

ci-inputs-bad:
	rm -rf $(CI_INPUTS_TREE)
	git worktree prune
	git worktree add --detach $(CI_INPUTS_TREE) HEAD
	cp scripts/release_inputs.py $(CI_INPUTS_TREE)/scripts/
	cd $(CI_INPUTS_TREE) && python3 scripts/release_inputs.py --record 1.2 HEAD --list $(CI_INPUTS_LIST)
	$(call ci_expect,as recorded,0)
	echo '// changed' >> $(CI_INPUTS_TREE)/rtl/lane_feed.sv
	$(call ci_expect,a changed source,1)
	git -C $(CI_INPUTS_TREE) checkout rtl/lane_feed.sv
	rm $(CI_INPUTS_TREE)/signoff/ivanhoe_tre.common.toml
	$(call ci_expect,a missing configuration,1)
	git -C $(CI_INPUTS_TREE) checkout signoff/ivanhoe_tre.common.toml
	sed -i '/^release 1.2 /{n;s/ [0-9a-f]\{8\}/ 00000000/}' $(CI_INPUTS_TREE)/$(CI_INPUTS_LIST)
	$(call ci_expect,a corrupt list,2)
	git worktree remove --force $(CI_INPUTS_TREE)

# each step in a make of its own, so that every step sees the files that the steps before it wrote
ci-chain-base:
	$(call ci_step,check-netlist reset-sim,$(MAKE) check-netlist reset-sim)
	$(call ci_step,ci-flow,$(MAKE) ci-flow)
	$(call ci_step,ci-early,$(MAKE) ci-early)
	$(call ci_step,check-placed,$(MAKE) check-placed)
	$(call ci_step,ci-layout,$(MAKE) ci-layout)
	$(call ci_step,ci-equiv,$(MAKE) ci-equiv)
	$(call ci_step,ci-eco1,$(MAKE) ci-eco1)

# Release 1.0's sign-off function checks read no layout, so they follow release 3.0's chain on its cores, where
# they end about when release 1.0's layout chain does (ci-1: 12 and 24 minutes, 36 in one chain).
ci-chain-compact:
	$(call ci_step,ci-compact,$(MAKE) ci-compact)
	$(call ci_step,ci-function,$(MAKE) ci-function CI_FUNCTION_JOBS=7)

ci-rebuilt:
	for step in $$(cat $(CI_DIR)/rebuilt.txt 2>/dev/null); do \
	    $(call ci_step,$$step,$(MAKE) $$step) || exit 1; \
	done

# the table of steps, and the verdict: every step, both chains, every rebuilt release and every compare of
# inputs must pass
define ci_report
{ printf '%-28s %-8s %8s\n' step cores seconds; \
  awk -F '\t' '{ printf "%-28s %-8s %8s\n", $$1, $$2, $$3 }' $(CI_STEPS); \
  printf '%-28s %-8s %8s\n' 'make ci' $(CI_BASE_CORES),$(CI_COMPACT_CORES) \
      $$(($$(date +%s) - $$(cat $(CI_DIR)/start.txt))); } > $(CI_DIR)/times.txt; \
cat $(CI_DIR)/times.txt; \
failed=0; \
awk -F '\t' '$$4 != 0 { print "FAIL: step " $$1 }' $(CI_STEPS) > $(CI_DIR)/failed.txt; \
if [ -s $(CI_DIR)/failed.txt ]; then cat $(CI_DIR)/failed.txt; failed=1; fi; \
for chain in base compact; do \
    [ "$$(cat $(CI_DIR)/$$chain.status 2>/dev/null)" = 0 ] || \
        { echo "FAIL: the $$chain chain ($(CI_DIR)/$$chain.log)"; failed=1; }; \
done; \
if [ -s $(CI_DIR)/rebuilt.txt ] && [ "$$(cat $(CI_DIR)/rebuilt.status 2>/dev/null)" != 0 ]; then \
    echo "FAIL: the rebuilt releases failed or did not run ($$(tr '\n' ' ' < $(CI_DIR)/rebuilt.txt | sed 's/ $$//'))"; \
    failed=1; fi; \
if [ -s $(CI_DIR)/undecided.txt ]; then \
    echo "FAIL: the compare of inputs of release $$(tr '\n' ' ' < $(CI_DIR)/undecided.txt)"; failed=1; fi; \
echo "steps: $$(awk -F '\t' '$$4 == 0' $(CI_STEPS) | wc -l) passed, $$(wc -l < $(CI_DIR)/failed.txt) failed"; \
exit $$failed
endef

CI_FUNCTION_JOBS ?= 8
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS) --out build/signoff/function

ci-flow: build/synth/ivanhoe_tre.v
	$(MAKE) floorplan place check-floorplan cts route final

# the routed database against the router's markers and slack, and sign-off's placement, macro, grid and
# routing checks, which find illegal macros, unconnected supplies and unrouted nets
ci-layout: path-groups
	python3 scripts/flow_gate.py $(FLOW_WORK)/logs/asap7/ivanhoe_tre/$(FLOW_VARIANT) --until final
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing --out build/signoff/layout

# the final netlist against the RTL (final-equiv), and sign-off's equivalence of it with the synthesized one
ci-equiv:
	$(MAKE) final-equiv
	signoff run $(SIGNOFF_CONFIG) --only equiv --out build/signoff/equiv

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

# release 1.1: the patched sources, the unit test, the ECO on the routed layout that ci-flow made, the flow gate,
# sign-off's function, frozen and layout checks on the ECO, and the equivalence of its netlist with the RTL
ci-eco1:
	$(MAKE) eco1-synth drop-counter-test
	$(MAKE) eco1-layout
	$(MAKE) eco1-flow-gate
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,frozen,placement,macros,grid,routing -j 8 \
	    --out build/signoff/eco1_ci
	$(MAKE) eco1-final-equiv

# release 2.0: the grade's sources and synthesis, sign-off's lock, design and bench checks on it, the latency
# check against release 1.1, then the grade's flow through detailed routing with its flow gate, floorplan check,
# early sign-off and final-netlist equivalence
ci-fast:
	$(MAKE) fast-synth
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/fast_function
	$(MAKE) fast-latency fast-latency-bad
	$(MAKE) fast-flow
	$(MAKE) fast-flow-gate fast-check-floorplan
	$(MAKE) fast-early
	$(MAKE) fast-final-equiv

# release 1.2: the build's sources and synthesis, sign-off's lock, design and bench checks on it, the latency check
# against release 1.1 and the memory-clock checker with its faulty copies, then the build's flow through detailed
# routing with its flow gate, floorplan check, early sign-off and final-netlist equivalence
ci-lp:
	$(MAKE) lp-synth
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/lp_function
	$(MAKE) lp-latency lp-memory-clocks lp-memory-clocks-bad
	$(MAKE) lp-flow
	$(MAKE) lp-flow-gate lp-check-floorplan
	$(MAKE) lp-early
	$(MAKE) lp-final-equiv

# own checks on the placed design
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: check-placed check-clock-gates path-groups ir-sources
check-placed: check-clock-gates scan-sim

check-clock-gates:
	SCAN_DEF=$(PLACED_DEF) openroad -no_init -exit scripts/scan_clock_gates.tcl

# the stall and broadcast groups on the routed layout with its parasitics, one corner per session
path-groups:
	for corner in slow fast; do \
	    PATH_GROUPS_DEF=$(FLOW_RESULTS)/6_final.def PATH_GROUPS_SPEF=$(FLOW_RESULTS)/6_final.spef \
	        PATH_GROUPS_CORNER=$$corner openroad -no_init -exit scripts/path_groups.tcl || exit 1; \
	done

# the IR feed points follow the M7 straps of the floorplan
ir-sources:
	python3 scripts/ir_sources.py $(PLACED_DEF)

# sign-off from a clean checkout: every stage to GDS, the views, the sign-off command and the own scripts, for
# release 1.0, the release 1.1 ECO on its layout, the release 2.0 grade, the release 1.2 low-power build and the
# release 3.0 compact derivative
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

.PHONY: signoff signoff-own final-vt-mix final-flow-gate final-clock-gates final-scan-sim final-clock-report
SIGNOFF_OWN_CHECKS = check-floorplan check-netlist reset-sim final-equiv final-vt-mix final-flow-gate \
	final-clock-gates final-scan-sim path-groups final-clock-report views views-checks
ECO1_SIGNOFF_CONFIG := signoff/ivanhoe_tre_eco1.toml
ECO1_OWN_CHECKS = drop-counter-test eco1-check-floorplan eco1-check-netlist eco1-reset-sim eco1-final-equiv \
	eco1-vt-mix eco1-flow-gate eco1-clock-gates eco1-scan-sim eco1-path-groups eco1-clock-report eco1-views \
	eco1-views-checks
FAST_OWN_CHECKS = fast-check-floorplan fast-check-netlist fast-reset-sim fast-final-equiv fast-equiv-release11 \
	fast-latency fast-latency-bad fast-vt-mix fast-flow-gate fast-early fast-clock-gates fast-scan-sim \
	fast-path-groups fast-clock-report fast-views fast-views-checks
LP_OWN_CHECKS = lp-check-floorplan lp-check-netlist lp-reset-sim lp-final-equiv lp-latency lp-memory-clocks \
	lp-memory-clocks-bad lp-vt-mix lp-flow-gate lp-early lp-clock-gates lp-scan-sim lp-path-groups lp-clock-report \
	lp-views lp-views-checks lp-memory-clocks-netlist lp-memory-clocks-netlist-bad lp-slot-start lp-slot-start-bad
SIGNOFF_CHECKS_DIR = build/checks/signoff

SIGNOFF_STAGES = $(SIGNOFF_CHECKS_DIR)/stages
SIGNOFF_LOCK = build/signoff.lock
SIGNOFF_RUNS = signoff:release-1.0 signoff_eco1:release-1.1 signoff_fast:release-2.0 signoff_lp:release-1.2 \
	signoff_compact:release-3.0

# Each stage runs pinned to its cores in a make of its own, with its log and exit status under $(SIGNOFF_STAGES).
# The builds of releases 1.0, 1.1, 2.0 and 1.2 take cores 0-7 one after another, since their flows keep eight
# threads. Release 3.0 builds on cores 8-14, and the sign-off runs follow there, one at a time under the lock.
# Once the builds are done, the own checks run on cores 0-7 in two groups of at most four threads. Releases 2.0,
# 1.2 and 3.0 share one group, because their checks share build folders (release 1.1's latency traces, release
# 1.2's sources and netlist).
SIGNOFF_CORES_build-base = 0-7
SIGNOFF_CORES_build-eco1 = 0-7
SIGNOFF_CORES_build-fast = 0-7
SIGNOFF_CORES_build-lp = 0-7
SIGNOFF_CORES_build-compact = 8-14
SIGNOFF_CORES_views-compact = 8-14
SIGNOFF_CORES_run-base = 8-14
SIGNOFF_CORES_run-eco1 = 8-14
SIGNOFF_CORES_run-fast = 8-14
SIGNOFF_CORES_run-lp = 8-14
SIGNOFF_CORES_run-compact = 8-14
SIGNOFF_CORES_checks-1 = 0-3
SIGNOFF_CORES_checks-2 = 4-7
# a job for every stage, since stages wait for their cores and the lock, not for job slots
SIGNOFF_STAGE_JOBS = 13

.PHONY: signoff-stages signoff-summary signoff-do-build-base signoff-do-build-eco1 signoff-do-build-fast \
	signoff-do-build-lp signoff-do-build-compact signoff-do-views-compact signoff-do-run-base signoff-do-run-eco1 \
	signoff-do-run-fast signoff-do-run-lp signoff-do-run-compact signoff-do-checks-1 signoff-do-checks-2 \
	signoff-stage-build-base signoff-stage-build-eco1 signoff-stage-build-fast signoff-stage-build-lp \
	signoff-stage-build-compact signoff-stage-views-compact signoff-stage-run-base signoff-stage-run-eco1 \
	signoff-stage-run-fast signoff-stage-run-lp signoff-stage-run-compact signoff-stage-checks-1 signoff-stage-checks-2

# Every own check runs after a failed sign-off or build too. The target fails unless the command printed SIGNOFF
# PASS on all five configurations, every build finished and every own check passed, and it ends with one line for
# each run and each check.
signoff:
	rm -rf $(SIGNOFF_CHECKS_DIR)
	mkdir -p $(SIGNOFF_STAGES)
	$(MAKE) -j $(SIGNOFF_STAGE_JOBS) --output-sync=line --no-print-directory signoff-stages \
	    SIGNOFF_CHECKS_AFTER="signoff-stage-build-lp signoff-stage-views-compact" || echo "make signoff: a stage stopped"
	$(MAKE) --no-print-directory signoff-summary

signoff-own:
	mkdir -p $(SIGNOFF_STAGES)
	$(MAKE) -j 2 --output-sync=line --no-print-directory signoff-stage-checks-1 signoff-stage-checks-2 || \
	    echo "make signoff-own: a stage stopped"
	$(MAKE) --no-print-directory signoff-summary SIGNOFF_SUMMARY_STAGES="checks-1 checks-2"

signoff-stages: signoff-stage-run-base signoff-stage-run-eco1 signoff-stage-run-fast signoff-stage-run-lp \
	signoff-stage-run-compact signoff-stage-checks-1 signoff-stage-checks-2

signoff-stage-build-base signoff-stage-build-eco1 signoff-stage-build-fast signoff-stage-build-lp \
signoff-stage-build-compact signoff-stage-views-compact signoff-stage-run-base signoff-stage-run-eco1 \
signoff-stage-run-fast signoff-stage-run-lp signoff-stage-run-compact signoff-stage-checks-1 \
signoff-stage-checks-2: signoff-stage-%:
	@echo "$* started on cores $(SIGNOFF_CORES_$*)"
	mkdir -p $(SIGNOFF_STAGES); \
	taskset -c $(SIGNOFF_CORES_$*) $(MAKE) -j 1 --no-print-directory signoff-do-$* > $(SIGNOFF_STAGES)/$*.log 2>&1; \
	    echo $$? > $(SIGNOFF_STAGES)/$*.status
	@echo "$* ended with exit status $$(cat $(SIGNOFF_STAGES)/$*.status) ($(SIGNOFF_STAGES)/$*.log)"
	$(if $(filter run-%,$*),@tail -n 30 $(SIGNOFF_STAGES)/$*.log)

signoff-stage-build-eco1: signoff-stage-build-base
signoff-stage-build-fast: signoff-stage-build-eco1
# release 3.0's build synthesizes release 1.2's netlist, which it lays out, so release 1.2 builds after it
signoff-stage-build-lp: signoff-stage-build-fast signoff-stage-build-compact
signoff-stage-views-compact: signoff-stage-build-compact
# release 3.0's frozen checks start from release 1.0's final layout
signoff-stage-run-compact: signoff-stage-views-compact signoff-stage-build-base
signoff-stage-run-base: signoff-stage-build-base signoff-stage-views-compact
signoff-stage-run-eco1: signoff-stage-build-eco1 signoff-stage-views-compact
signoff-stage-run-fast: signoff-stage-build-fast signoff-stage-views-compact
signoff-stage-run-lp: signoff-stage-build-lp signoff-stage-views-compact
signoff-stage-checks-1 signoff-stage-checks-2: $(SIGNOFF_CHECKS_AFTER)

# builds
signoff-do-build-base:
	$(MAKE) build/synth/ivanhoe_tre.v
	$(MAKE) floorplan place check-floorplan cts route final views

signoff-do-build-eco1:
	$(MAKE) eco1-synth
	$(MAKE) eco1-layout eco1-views

signoff-do-build-fast:
	$(MAKE) fast-flow
	$(MAKE) fast-views

signoff-do-build-lp:
	$(MAKE) lp-flow
	$(MAKE) lp-views

signoff-do-build-compact:
	$(MAKE) compact-flow

signoff-do-views-compact:
	$(MAKE) compact-views

# sign-off runs
define signoff_run
flock $(SIGNOFF_LOCK) signoff run $(1) > build/$(2).log 2>&1; tail -n 30 build/$(2).log
endef

signoff-do-run-base:
	$(call signoff_run,$(SIGNOFF_CONFIG),signoff)

signoff-do-run-eco1:
	$(call signoff_run,$(ECO1_SIGNOFF_CONFIG),signoff_eco1)

signoff-do-run-fast:
	$(call signoff_run,$(FAST_SIGNOFF_CONFIG),signoff_fast)

signoff-do-run-lp:
	$(call signoff_run,$(LP_SIGNOFF_CONFIG),signoff_lp)

signoff-do-run-compact:
	$(call signoff_run,$(COMPACT_SIGNOFF_CONFIG),signoff_compact)

# own checks, one after another
# A check whose dry run shows the sign-off command takes the lock for the whole check.
define signoff_checks
for check in $(1); do \
    lock=; \
    if $(MAKE) -n --no-print-directory $$check 2>&1 | grep -q 'signoff run'; then lock="flock $(SIGNOFF_LOCK)"; fi; \
    $$lock $(MAKE) --no-print-directory $$check > $(SIGNOFF_CHECKS_DIR)/$$check.log 2>&1; \
    echo $$? > $(SIGNOFF_CHECKS_DIR)/$$check.status; \
done
endef

signoff-do-checks-1:
	+$(call signoff_checks,$(SIGNOFF_OWN_CHECKS) $(ECO1_OWN_CHECKS))

signoff-do-checks-2:
	+$(call signoff_checks,$(FAST_OWN_CHECKS) $(LP_OWN_CHECKS) $(COMPACT_OWN_CHECKS))

SIGNOFF_SUMMARY_STAGES = build-base build-eco1 build-fast build-lp build-compact views-compact checks-1 checks-2

signoff-summary:
	@failed=0; \
	echo "summary of make signoff"; \
	for stage in $(SIGNOFF_SUMMARY_STAGES); do \
	    [ "$$(cat $(SIGNOFF_STAGES)/$$stage.status 2>/dev/null)" = 0 ] || \
	        { echo "  FAIL  stage $$stage ($(SIGNOFF_STAGES)/$$stage.log)"; failed=1; }; \
	done; \
	for run in $(SIGNOFF_RUNS); do \
	    log=build/$${run%%:*}.log; \
	    verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $$log 2>/dev/null | tail -n 1); \
	    case "$$verdict" in \
	        "SIGNOFF PASS"*) echo "  PASS  signoff command, $${run#*:}";; \
	        *) echo "  FAIL  signoff command, $${run#*:}: $${verdict:-no verdict in $$log}"; failed=1;; \
	    esac; \
	done; \
	if [ -z "$(strip $(COMPACT_OWN_CHECKS))" ]; then \
	    echo "  FAIL  own checks of release-3.0: COMPACT_OWN_CHECKS lists none"; failed=1; \
	fi; \
	for check in $(SIGNOFF_OWN_CHECKS) $(ECO1_OWN_CHECKS) $(FAST_OWN_CHECKS) $(LP_OWN_CHECKS) $(COMPACT_OWN_CHECKS); do \
	    if [ "$$(cat $(SIGNOFF_CHECKS_DIR)/$$check.status 2>/dev/null)" = 0 ]; then \
	        echo "  PASS  $$check"; \
	    else \
	        echo "  FAIL  $$check ($(SIGNOFF_CHECKS_DIR)/$$check.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

final-vt-mix:
	python3 scripts/vt_mix.py $(FINAL_DEF)

final-flow-gate:
	python3 scripts/flow_gate.py $(FLOW_WORK)/logs/asap7/ivanhoe_tre/$(FLOW_VARIANT) --until final

final-clock-gates:
	SCAN_DEF=$(FINAL_DEF) openroad -no_init -exit scripts/scan_clock_gates.tcl

final-scan-sim:
	$(MAKE) scan-sim SCAN_DEF=$(FINAL_DEF)

final-clock-report:
	$(MAKE) clock-report CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF)

# the README's layout picture, from the final DEF
.PHONY: layout-picture
layout-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=doc/layout.png IMAGE_RESOLUTION=0.55 \
	    IMAGE_SUPPLY=false IMAGE_WIRES=true openroad -no_init -exit flow/image.tcl > build/layout_picture.log 2>&1
