# IVANHOE-TRE

IVANHOE-TRE is the SSB timing-recovery engine of a 5G handset modem's DRX wake-up path. After a long sleep the
front end loads up to four SSB bursts into the engine, which finds their timing and frequency offset with 32
correlator lanes, an 8-point DFT per lane and a non-coherent score over the bursts, then refines both in a
tracking loop and reports the sleep-clock drift. It is delivered as one hard macro, `ivanhoe_tre`, in ASAP7 at
1.41 GHz (709 ps), with fifteen SRAMs. The RTL is frozen (synth-8), and the outline with it.

![routed layout](doc/layout.png)

**Status: not signed off.** The sign-off command gives SIGNOFF PASS on the rebuilt layout (`runs/signoff-4.rst`,
commit ec5bc4c's parent e8e2eb0), and the clock now meets its insertion limit. The direct proof of the final netlist
against the RTL is still undecided and stands in `signoff/pending`, and `make signoff` has not yet been run as a
whole from a clean checkout.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clk_core period, setup and hold at SS, TT and FF, both modes | 709 ps, no negative slack | setup +58.1 ps (SS), hold +6.5 ps (FF) | signoff-4 |
| `window_cycles` | at most 16,384 | 16,384 | bench `workload` |
| `burst_cycles` | at most 16,384 | 16,384 | bench `workload` |
| collisions: results and cycle growth | bit exact, growth equal to the stall count | 1,103 stalls, bit exact, growth equal | bench `collisions` |
| cells | planned about 56,300 at 32 lanes, at most 113,000 (spec, Size) | 56,307 synthesized at 32 lanes, 71,106 placed with scan, tree and repair | synth-8, route-3 |
| clk_core insertion at SS / FF | at most 380 ps | 329.2 / 228.5 ps, skew 30.4 / 22.4 ps | signoff-4, `scripts/clock_report.tcl` |
| clk_core skew at SS / FF | at most 60 ps | 32.6 / 25.2 ps | route-3 |
| SLVT share | at most 32% | 8.1% of standard cells | route-3, `scripts/vt_mix.py` |
| utilization at the floorplan | 63% | 63.00% | route-3 |
| outline | 1.5:1 | 214.974 x 143.370 um (1.499:1) | route-3 |
| router markers, overflow after detailed routing | none | 0 | route-3 |
| broadcast depth | 4 cycles | 4 on 32 of 32 lanes | synth-8, `scripts/broadcast_depth.py` |
| `stall` and `broadcast` path groups, SS and FF | reported apart, no exception | met at both corners | `scripts/path_groups.tcl` |
| static IR drop, feed points at the modem's M8 crossings | 3% per rail | 1.49% (10.5 mV) | signoff-3 |
| sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS | signoff-4 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | sign-off |
| coverage | 90% of lines and branches | 97.8% and 97.9% | sign-off |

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
| `make ci` | the test command, run by CI: sign-off's lock, design and bench checks, the netlist checks, the four-state reset simulation, the flow through detailed routing with the floorplan check, sign-off's early checks on the placed design, the clock-gate, scan-shift and path-group checks, the flow gate against `signoff/pending`, sign-off's layout checks, and the equivalence of the final netlist with the RTL |
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views, the whole sign-off run and the project's own scripts |
| `make synth` | synthesis to `build/synth/ivanhoe_tre.v` |
| `make floorplan place cts route final` | the layout flow under `build/flow/` |
| `make eco` | an ECO round on the routed database, as a variant of its own |
| `make views` | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC and pin order in `build/views/` |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |
