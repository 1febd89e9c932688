# IVANHOE-TRE

IVANHOE-TRE is the SSB timing-recovery engine of a 5G handset modem's DRX wake-up path. After a long sleep the
front end loads up to four SSB bursts into the engine, which finds their timing and frequency offset with 32
correlator lanes, an 8-point DFT per lane and a non-coherent score over the bursts, then refines both in a
tracking loop and reports the sleep-clock drift. It is delivered as one hard macro, `ivanhoe_tre`, in ASAP7 at
1.41 GHz (709 ps), with fifteen SRAMs. The RTL was frozen at synth-8 and changed once since, in synth-9, to close
a gap in the port resets that the `reset_pulse` run found (`runs/reset-1.rst`). The outline is unchanged.
Release 1.1 changes two registers by a functional ECO on the release 1.0 layout, release 2.0 is a speed grade
of release 1.1's function at 1.536 GHz in the same footprint, release 1.2 is a low-power build of release
1.1's function at 709 ps in that footprint, and release 3.0 is a new layout of release 1.2 in 85% of the area
with spare cells for metal-only ECOs (all below).

![routed layout](doc/layout.png)

**Status: releases 1.0, 1.1, 2.0, 1.2 and 3.0 signed off.** Release 1.0 is built from commit 8cfea14 and signed
off by signoff-6, and its release run (`--release`) gives SIGNOFF PASS with nothing open (`runs/release-1.rst`).
Release 1.1 is built from commit c5f71b9 and signed off by signoff-7 (`runs/signoff-7.rst`,
`runs/release-2.rst`). Release 2.0 is built from commit b530fcd and signed off by signoff-10, and its release
run gives SIGNOFF PASS with nothing open (`runs/release-4.rst`). Release 1.2 is built from commit e9d7329 and
signed off by signoff-12, and its release run gives SIGNOFF PASS with nothing open (`runs/release-5.rst`).
Release 3.0 is built from commit f1f2174 and signed off by signoff-14, and its release run gives SIGNOFF PASS
with nothing open (`runs/release-7.rst`). `make signoff` from a clean checkout of f1f2174 rebuilds and signs off
all five in 3 h 51 min (`runs/signoff-14.rst`), with every final layout byte for byte that of the earlier runs and every
own script passing. The table below gives release 1.0.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clk_core period, setup and hold at SS, TT and FF, both modes | 709 ps, no negative slack | setup +36.8 ps (SS), hold +5.5 ps (FF) | signoff-6 |
| `window_cycles` | at most 16,384 | 16,384 | bench `workload`, signoff-5 |
| `burst_cycles` | at most 16,384 | 16,384 | bench `workload`, signoff-5 |
| collisions: results and cycle growth (additional requirement 2) | bit exact, growth equal to the stall count | 1,103 stalls, bit exact, growth equal | bench `collisions`, signoff-5 |
| `stall` and `broadcast` path groups, SS and FF (additional requirement 1) | reported apart, no exception | SS setup +173.2 / +45.9 ps, FF hold +10.1 / +8.9 ps | route-5, `scripts/path_groups.tcl` |
| cells | planned about 56,300 at 32 lanes, at most 113,000 (spec, Size) | 56,586 synthesized, 64,727 standard cells after layout | synth-9, route-5 |
| clk_core insertion at SS / FF | at most 380 ps | 327.6 / 226.1 ps | route-5, `scripts/clock_report.tcl` |
| clk_core skew at SS / FF | at most 60 ps | 31.8 / 24.0 ps | route-5, `scripts/clock_report.tcl` |
| SLVT share | at most 32% | 8.9% of standard cells | route-5, `scripts/vt_mix.py` |
| utilization at the floorplan | 63% | 63.00% | route-5, floorplan check |
| outline | 1.5:1, at most 30,821 um2 | 214.974 x 143.370 um (1.499:1), 30,821 um2 | signoff-6 |
| router markers after detailed routing | none | 0 | route-5 |
| broadcast depth | 4 cycles | 4 on 32 of 32 lanes | synth-9, `scripts/broadcast_depth.py` |
| final netlist against the RTL | proved equal | equal, two jobs joined at the folded netlist | equiv-1, route-5 |
| scan shift through every chain | every chain | 16 of 16 chains | route-5, `make final-scan-sim` |
| static IR drop, feed points at the modem's M8 crossings | 3% per rail | VDD 0.88%, VSS 1.67% (estimates) | signoff-6 |
| sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS | signoff-6 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | signoff-6 |
| coverage | 90% of lines and branches | 97.8% and 97.9% | signoff-6 |

Figures come from commit 8cfea14 (route-5, equal in signoff-5 and signoff-6). The sign-off command `signoff`,
installed on the machine, is a tool that the project needs, and only its SIGNOFF PASS counts as signed off. The
tools that synthesize, place and route, simulate and prove equivalence are named in `tools/README.rst`.

## Release 1.1

Release 1.1 changes two registers as a functional ECO on the routed layout of release 1.0: `CAP_DROPPED` holds at
0xFFFF_FFFF instead of wrapping, and `ID` bits 15:8 read 0x02 (`ID` is 0x1A7E_0220 at 32 lanes). The RTL and
testbench changes are patches in `eco/` that make applies to a copy of the sources. A script on the release 1.0
routed database (`flow/eco1.tcl`) adds 22 named cells in free sites and routes the 76 nets whose pins changed,
and the layout is signed off by its own configuration, `signoff/ivanhoe_tre_eco1.toml`, which includes the
locked limits unchanged and holds ports, pins, pin order, outline, clock tree and placement to the release 1.0
final DEF. Release 1.0 is still built and signed off by `make signoff`, ahead of the ECO
(`doc/spec.rst`, section Release 1.1, and `runs/eco-1.rst`). Release 1.1 is built from commit c5f71b9 and
signed off by signoff-7, and its release run on the same build gives SIGNOFF PASS with nothing open
(`runs/release-2.rst`). The trial run eco-1 and the final run signoff-7 gave the same ECO layout byte for byte
and the same figures.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sign-off command, every check, release 1.1 configuration | SIGNOFF PASS | SIGNOFF PASS, 31 checks | signoff-7 |
| setup and hold at SS, TT and FF, both modes | 709 ps, no negative slack | setup +35.6 ps (SS), hold +5.5 ps (FF) | eco-1, signoff-7 |
| `window_cycles`, `burst_cycles` | at most 16,384 | 16,384 and 16,384 | bench `workload`, eco-1 |
| collisions (additional requirement 2) | bit exact, growth equal to the stall count | 1,103 stalls, bit exact, growth equal | bench `collisions`, eco-1 |
| `stall` and `broadcast` groups, SS and FF (additional requirement 1) | reported apart, no exception | SS setup +173.2 / +45.9 ps, FF hold +10.1 / +8.9 ps | eco-1, `scripts/path_groups.tcl` |
| cells added, removed, resized, moved | at most 22, 0, 0, 0 (goals) | 22, 0, 0, 0 | eco-1, signoff-7 |
| nets routed again | at most 85 (goal) | 79 | eco-1, signoff-7 |
| ports, pins, pin order, outline, clock tree, placement | unchanged from release 1.0 | unchanged | eco-1, frozen check |
| LEF and pin order | equal to release 1.0 | equal byte for byte | eco-1, `make eco1-views` |
| clk_core insertion / skew at SS and FF | at most 380 / 60 ps | 327.6 / 31.8 ps and 226.1 / 24.0 ps | eco-1, `scripts/clock_report.tcl` |
| SLVT share | at most 32% | 8.9% | eco-1, `scripts/vt_mix.py` |
| final netlist against the patched RTL | proved equal | equal, two jobs joined at the folded netlist | eco-1 |
| drop counter saturation and reset | unit test | 211 checks pass, fails on a wrapping counter | eco-1, `tests/unit/drop_counter_tb.sv` |
| scan shift through every chain | every chain | 16 of 16 | eco-1 |
| static IR drop | 3% per rail | VDD 0.88%, VSS 1.67% (estimates) | eco-1 |
| mutants, coverage | 85% and 70%; 90% | 30 of 30 and 18 of 20; 97.8% and 97.9% | eco-1 |

## Release 2.0: the 1.536 GHz speed grade

Release 2.0 is a new layout of release 1.1's function with `clk_core` at 651 ps (1.536 GHz), in release 1.0's
outline and pin order, so that it replaces release 1.0 in a faster part of the modem. Its sources are release
1.1's with one patch of the grade's own (`fast/fast_rtl.patch`), which makes `res_ready` the last select in front
of every register of the result link behind it. No register is added or removed, and the grade's synthesized
netlist is proved equal to release 1.1's RTL, so every port keeps release 1.1's cycles. The grade has its own
constraints (`constraints/ivanhoe_tre_fast.sdc`), flow settings that include release 1.0's
(`flow/config_fast.mk`) and its own sign-off configuration, `signoff/ivanhoe_tre_fast.toml`, which includes the
locked limits of the grade and holds ports, pins, pin order and outline to release 1.0's final DEF
(`doc/spec.rst`, section Release 2.0 speed grade, and `runs/trial-1.rst`, `runs/fast-1.rst`,
`runs/signoff-8.rst`).

![routed layout of release 2.0](doc/layout_fast.png)

**Status: signed off.** The testbench takes the grade's period from sign-off, so every check runs at 0.651 ns,
and signoff-10 gives SIGNOFF PASS on `signoff/ivanhoe_tre_fast.toml` with nothing in `signoff/pending`
(`runs/bench-1.rst`, `runs/signoff-10.rst`, `runs/release-4.rst`). Figures come from the build of commit b530fcd
in signoff-10, whose layout is fast-3's byte for byte.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 31 checks | signoff-10 |
| clk_core period, setup and hold at SS, TT and FF, both modes | 651 ps, no negative slack | setup +31.1 ps (SS), hold +5.0 ps (FF) | signoff-10 |
| `window_cycles`, `burst_cycles` | at most 16,384 | 16,384 and 16,384 | bench `workload`, signoff-10 |
| collisions (additional requirement 2) | bit exact, growth equal to the stall count | 1,103 stalls, bit exact, growth equal, on the RTL and both netlists | bench and gate simulation `collisions`, signoff-10 |
| `stall` and `broadcast` groups, SS and FF | reported apart, no exception | SS setup +143.0 / +45.8 ps, FF hold +10.7 / +8.4 ps | signoff-10, `make fast-path-groups` |
| clk_core insertion / skew at SS and FF | at most 380 / 60 ps | 322.2 / 31.1 ps and 222.6 / 21.8 ps | signoff-10, `make fast-clock-report` |
| SLVT share | at most 32% | 11.7% of standard cells | signoff-10, `make fast-vt-mix` |
| utilization at the floorplan | stated, at most 70% | 63.83%, stated 63.8% | signoff-10, `make fast-check-floorplan` |
| outline, ports, pins, pin order | release 1.0's | equal (frozen check) | signoff-10 |
| LEF and pin order | equal to release 1.0's | equal byte for byte | signoff-10, `make fast-views` |
| cells | at most 113,000 | 58,818 synthesized, 68,340 standard cells after layout | signoff-10 |
| cycles at every port | release 1.1's, no offset stated | 9 runs at 0.651 ns, traces identical to release 1.1's | signoff-10, `make fast-latency` |
| netlist against release 1.1's RTL | proved equal | equal | signoff-10, `make fast-equiv-release11` |
| final netlist against the grade's RTL | proved equal | equal, two jobs joined at the folded netlist | signoff-10, `make fast-final-equiv` |
| scan shift through every chain | every chain | 16 of 16 | signoff-10, `make fast-scan-sim` |
| power of the workload at TT | none set | 138.4 mW (estimate) | signoff-10 |
| static IR drop at 1.634 / 0.872 mW per SRAM | 3% per rail | VDD 0.91%, VSS 1.60% (estimates) | signoff-10 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | signoff-10 |
| coverage | 90% of lines and branches | 97.8% and 97.9% | signoff-10 |


## Release 1.2: the low-power build

Release 1.2 is a new layout of release 1.1's function at 709 ps in release 1.0's outline and pin order, so that
it replaces release 1.1 in the modem unchanged, with lower energy per wake-up. Its sources are release 1.1's with
one patch of the build's own (`lp/lp_rtl.patch`): a clock gate in every SRAM wrapper, enabled in exactly the
cycles that access the memory (the replica store's also stopped in a frozen cycle), the correlator region's
clock gates also stopped while no run is in progress, and one gate each on the DFT and magnitude pipelines while
they hold no item. No register is added or removed, and the ports keep release 1.1's cycles. The build uses
release 1.0's constraints and settings (`flow/config_lp.mk`) and its own sign-off configuration,
`signoff/ivanhoe_tre_lp.toml`, which includes the build's locked limits and holds ports, pins, pin order and
outline to release 1.0's final DEF (`doc/spec.rst`, section Release 1.2 low-power build, and `runs/lp-1.rst`,
`runs/lp-2.rst`, `runs/signoff-11.rst`).

![routed layout of release 1.2](doc/layout_lp.png)

**Status: signed off.** signoff-12 (`make signoff` from a clean checkout of e9d7329) gives SIGNOFF PASS on
`signoff/ivanhoe_tre_lp.toml` with nothing in `signoff/pending`, on a layout byte for byte that of signoff-11,
and release-5 passes the release bars. Figures come from signoff-11 and lp-2 on that layout.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks | signoff-11 |
| total power of the workload at TT | at most 85 mW | 75.3 mW (estimate; release 1.1: 125.4 mW) | signoff-11 |
| standard-cell power (total less memories) | at most 44 mW | 42.6 mW (release 1.1: 47.8 mW) | signoff-11 |
| clk_core period, setup and hold at SS, TT and FF, both modes | 709 ps, no negative slack | setup +49.7 ps (SS), hold +3.3 ps (FF) | signoff-11 |
| `window_cycles`, `burst_cycles` | at most 16,384 | 16,384 and 16,384 | bench `workload`, signoff-11 |
| collisions (additional requirement 2) | bit exact, growth equal to the stall count | 1,103 stalls, bit exact, growth equal, on the RTL and both netlists | signoff-11 |
| memory clocks against their accesses | a pulse exactly with each access, none at a frozen edge | 0 mismatches on 15 memories in `workload` and `collisions`, no replica pulse at 1,103 frozen edges; both faulty copies fail | `make lp-memory-clocks`, `make lp-memory-clocks-bad` |
| cycles at every port | release 1.1's | 9 runs, traces identical to release 1.1's | `make lp-latency` |
| `stall` and `broadcast` groups, SS and FF | reported apart, no exception | SS setup +190.3 / +63.9 ps, FF hold +8.8 / +8.8 ps | lp-2, `make lp-path-groups` |
| clk_core insertion / skew at SS and FF | at most 380 / 60 ps | 331.8 / 27.6 ps and 229.2 / 18.8 ps | lp-2, `make lp-clock-report` |
| SLVT share | at most 32% | 12.1% of standard cells | lp-2, `make lp-vt-mix` |
| utilization at the floorplan | stated, at most 70% | 63.03%, stated 63.1% | lp-2, `make lp-check-floorplan` |
| outline, ports, pins, pin order | release 1.0's | equal (frozen check) | signoff-11 |
| LEF and pin order | equal to release 1.0's | equal byte for byte | `make lp-views` |
| final netlist against the build's RTL | proved equal | equal, two jobs joined at the folded netlist | `make lp-final-equiv` |
| scan shift through every chain | every chain | 16 of 16 | `make lp-scan-sim` |
| static IR drop | 3% per rail | VDD 0.70%, VSS 1.30% (estimates) | signoff-11 |
| mutants, coverage | 85% and 70%; 90% | 30 of 30 and 16 of 20; 97.8% and 97.9% | signoff-11 |

The memory saving rests on the abstract SRAM model, which charges every clock edge as an access, so a compiled
memory would show a smaller one. Two control mutants survive beyond the two of release 1.1 (see
`doc/spec.rst`, section Release 1.2 low-power build).

## Release 3.0: the compact derivative

Release 3.0 is a new layout of release 1.2's netlist, with its function, clock gating and constraints, at 709 ps
in 198.234 x 132.030 um, 85% of release 1.0's area, for a cost-reduced modem. Its ports and the order of its pins
along each edge are release 1.0's, and the outline, pin positions and abstract are new (`doc/integration.rst`,
section Release 3.0 compact derivative). The floorplan was drawn afresh from the region areas of release 1.2's
placement: the capture buffer in the north-west behind a west channel, the replica store in the south-west with
its pins toward a full-width lane band, 10 um channels, the combiner banks north-east and a 24 um logic strip
along the east edge. The layout carries 59 clusters of spare cells for metal-only ECOs, with two scan flops each
on the chains. The settings are `flow/config_compact.mk` and `flow/compact.mk`, and the sign-off configuration
`signoff/ivanhoe_tre_compact.toml` includes the locked limits and holds ports and pin order to release 1.0's
final DEF (`doc/spec.rst`, section Release 3.0 compact derivative, and `runs/compact-1.rst`,
`runs/compact-2.rst`, `runs/signoff-13.rst`).

![routed layout of release 3.0](doc/layout_compact.png)

**Status: signed off.** Release 3.0 is built from commit f1f2174. signoff-14 (`make signoff` from a clean
checkout of that commit) gives SIGNOFF PASS on `signoff/ivanhoe_tre_compact.toml` beside the other four releases,
with every own check of release 3.0 passing, and the release run on that build passes with nothing open
(release-7). The final layout equals the development build's of signoff-13 byte for byte, so the figures below,
from signoff-13 and compact-2, are those of the signed-off layout.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 31 checks, and the release run with nothing open | signoff-14, release-7 |
| die area | at most 26,200 um2 at 1.5:1 | 26,172.8 um2 (198.234 x 132.030 um, 1.501:1) | signoff-13 |
| total power of the workload at TT | at most 85 mW | 75.96 mW (estimate) | signoff-13 |
| standard-cell power (total less memories) | at most 44 mW | 43.23 mW | signoff-13 |
| clk_core period, setup and hold at SS, TT and FF, both modes | 709 ps, no negative slack | setup +57.3 ps (SS), hold +7.1 ps (FF) | signoff-13 |
| `window_cycles`, `burst_cycles` | at most 16,384 | 16,384 and 16,384 | bench `workload`, signoff-13 |
| `stall` and `broadcast` groups, SS and FF | reported apart, no exception | SS setup +184.9 / +71.7 ps, FF hold +11.8 / +9.6 ps | compact-2, `make compact-path-groups` |
| clk_core insertion / skew at SS and FF | at most 380 / 60 ps | 319.3 / 25.3 ps and 219.4 / 18.8 ps | compact-2, `make compact-clock-report` |
| SLVT share | at most 32% | 11.4% of standard cells | compact-2, `make compact-vt-mix` |
| utilization at the floorplan | derived, at most 75% | 74.69% with spares, stated 74.4% | compact-2, `make compact-check-floorplan` |
| spare cells | about 40 clusters, under 1% of cell area | 59 clusters, 83.0 um2 (0.74%), every point within 15.5 um | compact-2, `make compact-check-final` |
| ports and pin order | release 1.0's | equal (frozen check, and 223 pins in the pin order file) | signoff-13, `make compact-views` |
| views and their checks | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | every check passes | `make compact-views-checks` |
| final netlist against the RTL | proved equal | equal, spares included | `make compact-final-equiv` |
| scan shift through every chain | every chain | 16 of 16, 15,749 flops with spares | `make compact-scan-sim` |
| memory clocks on the final netlist | a pulse exactly with each access, none at a frozen edge | 0 mismatches, no replica pulse at 1,103 frozen edges | `make compact-memory-clocks-netlist` |
| static IR drop | 3% per rail | VDD 1.49%, VSS 1.57% (estimates) | signoff-13 |
| mutants, coverage | 85% and 70%; 90% | 30 of 30 and 16 of 20; 97.8% and 97.9% | signoff-13 |

The RTL, synthesized netlist and testbench are release 1.2's, so its latency, memory-clock and slot-count checks
on the RTL are release 1.2's (`make compact-latency compact-memory-clocks compact-slot-start`). The spare clock
gates have their functional enable tied high rather than low as planned, because the timer stops a clock at a gate
whose enable is tied low and the sign-off command then found 116 scan inputs unconstrained (`runs/compact-2.rst`).

`signoff/ivanhoe_tre_compact_eco2.limits.toml` holds the locked limits of release 3.1, a metal-only ECO on release
3.0 that has not been started. No configuration includes it yet.

## Documents

- `doc/spec.rst`: the specification, with its arithmetic, pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, registers, records, the lane-feed read schedule and the rules where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: views, clock and power hook-up for chip integration, and `doc/ivanhoe_tre.pins`, the
  pin order.
- `runs/README.rst`: the run table, and a record of each run that decided something.
- `tb/README.rst`: the testbench and its runs. `tests/cases/README.rst`: the acquisition cases.
- `tools/README.rst`: the tools, their versions and which tool runs each step.

## Building

The project needs the installed sign-off command `signoff`, Verilator, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Python 3 with NumPy, and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`. `build/` holds every result and starts empty in a clean checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by CI: release 1.0 with the release 1.1 ECO on cores 0 to 7 (the netlist checks, the four-state reset simulation, the flow through detailed routing with the floorplan check, sign-off's early checks, the clock-gate, scan-shift and path-group checks, the flow gate, sign-off's layout checks and final equivalence, then the ECO with its unit test, flow gate, sign-off checks and equivalence) beside release 3.0 on cores 8 to 14 (`ci-compact`: release 1.2's synthesis, sign-off's lock, design and bench checks, the latency, memory-clock and slot-count checks, the flow through detailed routing with its flow gate, floorplan and spare checks, the netlist memory-clock check, sign-off's early checks and final equivalence, then release 1.0's sign-off lock, design, bench, coverage and mutant checks); releases 2.0 and 1.2 (`ci-fast`, `ci-lp`) only where an input differs from the list in `runs/release_inputs.txt`, with a line saying why when they are not rebuilt; each step's time in `build/ci/times.txt` |
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views, the whole sign-off run and the project's own scripts, for releases 1.0, 1.1, 2.0, 1.2 and 3.0, release 3.0's build beside the others and the five sign-off runs one at a time |
| `make synth` | synthesis to `build/synth/ivanhoe_tre.v` |
| `make floorplan place cts route final` | the layout flow under `build/flow/` |
| `make eco` | a timing ECO round on the routed database, as a variant of its own |
| `make eco1-synth eco1-layout eco1-views` | release 1.1: the patched sources and their synthesis under `build/eco1/`, the ECO on the release 1.0 routed database as the variant `eco1`, and its views in `build/eco1/views/` |
| `make fast-synth fast-flow fast-views` | release 2.0: the grade's patched sources and their synthesis under `build/fast/`, its layout as the variant `fast`, and its views in `build/fast/views/` |
| `make lp-synth lp-flow lp-views` | release 1.2: the build's patched sources and their synthesis under `build/lp/`, its layout as the variant `lp`, and its views in `build/lp/views/` |
| `make compact-flow compact-views` | release 3.0: release 1.2's netlist laid out as the variant `compact`, with its spare cells, and its views in `build/compact/views/` |
| `make fast-trial` | the trial: release 1.1's netlist laid out at 651 ps with release 1.0's scripts, as the variant `fast-trial` |
| `make views` | GDS, LEF, SS and FF timing models, netlist, SPEF, SS and FF constraints and pin order in `build/views/` |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |
