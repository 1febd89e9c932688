Runs
====

Each run of the implementation has one row below, and each run that decided something has a record of its own
in this folder. Times are in ps and areas in um2, at the slow corner (SS) with the constraints of mode func.

At synthesis, WNS and TNS come from the path report at 709 ps, with ideal clocks and wire loads by fan-out, before
any buffering. The estimated slack after layout, which counts the buffers and wires that placement adds, is given
in the notes. Hold is not timed at synthesis. Area includes the fifteen SRAMs (8,599.6 um2), and the cell count
includes them too.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 10 6 8 6 9 8 25

   * - run
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - cells
     - notes
   * - synth-1
     - synthesis
     - not kept
     - not kept
     - n/a
     - n/a
     - n/a
     - 17,275.7
     - 55,753
     - first full RTL, LANES 32, estimate +18; decided LANES (synth-1.rst)
   * - synth-1-l12
     - synthesis
     - -54.1
     - -574.3
     - n/a
     - n/a
     - n/a
     - 14,881.7
     - 39,738
     - same RTL at LANES 12, estimate +20
   * - synth-1-l24
     - synthesis
     - -111.0
     - -23,122.4
     - n/a
     - n/a
     - n/a
     - 16,433.1
     - 50,422
     - same RTL at LANES 24, estimate +25
   * - synth-2
     - synthesis
     - -130.0
     - -20,390.7
     - n/a
     - n/a
     - n/a
     - 17,403.7
     - 56,615
     - RTL update; equivalence inconclusive without a reset (synth-5.rst)
   * - synth-3
     - synthesis
     - not kept
     - not kept
     - n/a
     - n/a
     - n/a
     - 16,853.9
     - 52,534
     - RTL update; estimate -468, whole clock relaxed (synth-3.rst)
   * - synth-4
     - synthesis
     - -115.5
     - -22,019.7
     - n/a
     - n/a
     - n/a
     - 17,440.7
     - 56,937
     - reset pins untimed in synthesis, estimate +18
   * - synth-5
     - synthesis
     - -91.6
     - -10,004.6
     - n/a
     - n/a
     - n/a
     - 17,433.4
     - 57,173
     - inferred clock gates bounded to 64 bits, estimate +19; equivalent to the RTL (synth-5.rst)
   * - synth-6
     - synthesis
     - -81.7
     - -16,724.0
     - n/a
     - n/a
     - n/a
     - 17,404.8
     - 56,992
     - RTL update, estimate +15; equivalent to the RTL, early sign-off passes; worst paths (synth-6.rst)
   * - place-1
     - detailed placement
     - -23.6
     - -721.7
     - n/a
     - 0.099
     - 0
     - 19,010
     - 64,367
     - first placement, ideal clocks; TNS includes two test-mode paths of the flow's constraints (place-1.rst)
   * - synth-7
     - synthesis
     - -18.8
     - -448.4
     - n/a
     - n/a
     - n/a
     - 17,614.4
     - 56,307
     - RTL timing fixes at the six worst causes, estimate +12 (synth-7.rst)
   * - synth-8
     - synthesis
     - -18.8
     - -448.4
     - n/a
     - n/a
     - n/a
     - 17,614.4
     - 56,307
     - RTL freeze, capture packing rewritten; outline frozen from it (spec, Floorplan)
   * - route-3
     - route
     - -20.0
     - 0
     - 4.8
     - 0
     - 0
     - 20,132.3
     - 71,106
     - frozen netlist, H-tree, M7 at 5.4 um; router's own timer; insertion 389.6 ps at SS (route-3.rst)
   * - signoff-1
     - sign-off
     - 50.1
     - 0
     - 5.5
     - 0
     - 0
     - n/a
     - 56,292
     - first whole run, netlist names, scan ports and func scan delays failed (signoff-1.rst)
   * - signoff-3
     - sign-off
     - 23.8
     - 0
     - 5.0
     - 0
     - 0
     - 11,209 cells
     - 56,292
     - SIGNOFF PASS; IR 1.49%; own clock script still open (signoff-3.rst)
   * - cts-1
     - route
     - -690.9
     - -821.6
     - met
     - 0
     - 10
     - 19,905.0
     - 73,849
     - stock tree on an earlier netlist; WNS on a test_mode path that only the flow's constraints had (cts-1.rst)
   * - cts-2-stock
     - route
     - 17.6
     - 0
     - met
     - 0
     - 10
     - 20,069.2
     - 71,873
     - stock tree, insertion and skew 335.4 and 48.0 ps at SS (cts-2.rst)
   * - cts-2
     - route
     - 4.1
     - 0
     - met
     - 0
     - 10
     - 20,209.1
     - 72,312
     - trunk and H-tree in LVT, 307.0 and 25.1 ps at SS, 185.7 and 20.5 ps at FF (cts-2.rst)
   * - route-1
     - route
     - met
     - 0
     - met
     - 0
     - 0
     - 19,957.3
     - 70,875
     - stacked SRAMs 0.288 um apart, no marker; taken into the floorplan (route-1.rst)
   * - route-2
     - ECO
     - 5.0
     - 0
     - met
     - 0
     - 10
     - 20,318.9
     - 74,368
     - ECO round with a 20 ps setup margin on cts-2's layout (route-2.rst)
   * - cts-3 (ck1)
     - route
     - 24.1
     - 0
     - 7.3
     - 0
     - 0
     - 19,948
     - n/a
     - SLVT tree and gates on route-3's placement; insertion 325.9 ps, skew 45.9 ps at SS (cts-3.rst)
   * - cts-3 (ck2)
     - route
     - 42.3
     - 0
     - 7.2
     - 0
     - 0
     - 19,995
     - 64,799
     - ck1 with SRAM clocks balanced; 328.0 / 30.2 ps at SS; sign-off setup +58.1, hold +6.5 (cts-3.rst)
   * - timer-1
     - final report
     - 58.2
     - 0
     - 6.4
     - n/a
     - n/a
     - 19,995
     - 64,784
     - flow's final report timed as sign-off times it; route-3's -20.0 ps came from a free ``scan_en``, joint
       input switching and the flow's own extraction; base: flow +58.2 / +6.4 against sign-off +58.1 / +6.5
       (timer-1.rst)
   * - views-1
     - views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hand-off views of route-3; 22 view checks pass, and every check fails on a view with one fault (views-1.rst)
   * - signoff-4
     - sign-off
     - 58.1
     - 0
     - 6.5
     - 0
     - 0
     - 19,995
     - 56,292
     - SIGNOFF PASS, 29 checks; insertion 329.2 ps, skew 30.4 ps at SS; final-equiv still undecided (signoff-4.rst)
   * - equiv-1
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final netlist against the RTL: one job undecided behind 41 clock-gate copies; two jobs split at a folded
       netlist prove it in 22 s, and each fault tried fails one of them (equiv-1.rst)
   * - reset-1
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``reset_pulse`` failed on synth-8's RTL: port stages out of reset for one edge after a pulse that no edge
       samples; each port stage now held by every stage of its reset branch (reset-1.rst)
   * - synth-9
     - synthesis
     - -65.9
     - -797.3
     - n/a
     - n/a
     - n/a
     - 17,610.5
     - 56,586
     - the reset fix of reset-1; 15,635 registers as in synth-8 (reset-1.rst)
   * - route-4
     - route
     - 4.3
     - 0
     - 8.3
     - 0
     - 0
     - 19,961
     - n/a
     - synth-9 with the settings of signoff-4; ``res_ready`` into the result link at +4.3 ps (route-5.rst)
   * - route-5
     - route
     - 37.1
     - 0
     - 5.3
     - 0
     - 0
     - 19,936
     - 64,727
     - route-4 with repair aiming 30 ps above zero; 327.6 / 31.8 ps insertion and skew at SS (route-5.rst)
   * - signoff-5
     - sign-off
     - 36.8
     - 0
     - 5.5
     - 0
     - 0
     - 19,936
     - 56,571
     - SIGNOFF PASS, 29 checks, on route-5; every own script passes; IR 1.67% (signoff-5.rst)
   * - views-2
     - views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - views of route-5; hand-off constraints 1.3 ps off at FF with one file for both corners, within 0.45 ps
       with one file a corner (views-2.rst)
   * - signoff-6
     - sign-off
     - 36.8
     - 0
     - 5.5
     - 0
     - 0
     - 19,936
     - 56,571
     - ``make signoff`` from a clean checkout of 8cfea14: SIGNOFF PASS, 30 checks, every own script passes
       (signoff-6.rst)
   * - release-1
     - sign-off
     - 36.8
     - 0
     - 5.5
     - 0
     - 0
     - 19,936
     - 56,571
     - release bars on signoff-6's build of 8cfea14: SIGNOFF PASS, 30 checks, nothing open (release-1.rst)
   * - synth-10
     - synthesis
     - -84.7
     - -1,431.6
     - n/a
     - n/a
     - n/a
     - 17,624.5
     - 56,416
     - the release 1.1 sources (the patched copy), the equivalence reference of the ECO; not laid out (eco-1.rst)
   * - eco-1
     - ECO, sign-off
     - 35.6
     - 0
     - 5.5
     - 0
     - 0
     - 19,938
     - 56,401
     - release 1.1 ECO on the release 1.0 final database: 22 cells added, 79 nets routed again, nothing moved;
       SIGNOFF PASS, 30 checks, on the ECO configuration; goals set from it (eco-1.rst)
   * - signoff-7
     - sign-off
     - 35.6
     - 0
     - 5.5
     - 0
     - 0
     - 19,938
     - 56,401
     - ``make signoff`` from a clean checkout of c5f71b9: SIGNOFF PASS on release 1.0 (30 checks, figures of
       signoff-6) and on release 1.1 (31 checks, ECO DEF equal to eco-1's); every own script of both passes
       (signoff-7.rst)
   * - release-2
     - sign-off
     - 35.6
     - 0
     - 5.5
     - 0
     - 0
     - 19,938
     - 56,401
     - release bars of the release 1.1 configuration on signoff-7's build of c5f71b9: SIGNOFF PASS, 31 checks,
       nothing open (release-2.rst)
   * - trial-1
     - route
     - 1.9
     - 0
     - 4.5
     - 0
     - 0
     - 19,957
     - 63,828
     - release 1.1's netlist at 651 ps with release 1.0's scripts; after the tree 87 endpoints under 0 (84
       ``res_ready`` port paths, 3 stages of 13 levels), worst -24.0 (trial-1.rst)
   * - fast-1
     - route
     - 11.2
     - 0
     - 4.7
     - 0
     - 0
     - not kept
     - not kept
     - the grade's sources synthesized at 651 ps (59,126 cells), no RTL change; every endpoint under +30 ps a
       ``res_ready`` path (fast-1.rst)
   * - fast-2
     - route
     - 32.8
     - 0
     - 7.5
     - 0
     - 0
     - not kept
     - not kept
     - the result link with ``res_ready`` as last select (59,010 cells); sign-off +32.2 / +7.6 with the bench checks
       open, views check 7.7 ps over, no answer from the proof against release 1.1 (fast-1.rst)
   * - fast-3
     - route
     - 30.8
     - 0
     - 5.7
     - 0
     - 0
     - 20,342
     - 68,340
     - the data select too (58,833 cells); proved equal to release 1.1's RTL; the grade's layout (fast-1.rst)
   * - signoff-8
     - sign-off
     - 31.1
     - 0
     - 5.0
     - 0
     - 0
     - 20,342
     - 58,818
     - the grade's configuration on fast-3: SIGNOFF OPEN, 23 checks pass, bench, gate simulation, coverage, mutants,
       power, IR and the bench goals open because the locked testbench stops at 0.651 ns (signoff-8.rst)
   * - signoff-9
     - sign-off
     - 31.1
     - 0
     - 5.0
     - 0
     - 0
     - 20,342
     - 58,818
     - ``make signoff`` from a clean checkout of b88e6ff: SIGNOFF PASS on releases 1.0 (30 checks) and 1.1 (31),
       whose final DEFs equal signoff-7's, SIGNOFF OPEN on release 2.0 (24 checks, DEF equal to fast-3's); all 45
       own scripts pass (signoff-9.rst)
   * - release-3
     - sign-off
     - 31.1
     - 0
     - 5.0
     - 0
     - 0
     - 20,342
     - 58,818
     - release bars of the grade's configuration on signoff-9's build: SIGNOFF FAIL, 24 checks pass and the 7
       that the testbench stops fail (release-3.rst)
   * - bench-1
     - sign-off
     - 31.1
     - 0
     - 5.0
     - 0
     - 0
     - 20,342
     - 58,818
     - testbench's ``clk_cfg`` made the quarter ratio nearest 4.069 ns: bench logs of releases 1.0 and 1.1 at
       0.709 ns identical to signoff-9's; the grade's sign-off on fast-3 at 0.651 ns passes bench, gate
       simulation, coverage, mutants, power (138.4 mW) and IR (0.91%, 1.60%), and the record once written
       (bench-1.rst)
   * - signoff-10
     - sign-off
     - 31.1
     - 0
     - 5.0
     - 0
     - 0
     - 20,342
     - 58,818
     - ``make signoff`` from a clean checkout of b530fcd: SIGNOFF PASS on releases 1.0 (30 checks), 1.1 (31) and
       2.0 (31), final DEFs equal to signoff-7's and fast-3's, all 43 own scripts pass (signoff-10.rst)
   * - release-4
     - sign-off
     - 31.1
     - 0
     - 5.0
     - 0
     - 0
     - 20,342
     - 58,818
     - release bars of the grade's configuration on signoff-10's build: SIGNOFF PASS, 31 checks, nothing open
       (release-4.rst)
   * - lp-1
     - route
     - 35.5
     - 0
     - 6.5
     - 0
     - 0
     - not kept
     - 56,637
     - release 1.2 trial with gated memory clocks alone: each macro at its access duty, 81.1 mW in all, 48.5 mW
       of standard cells against 44 (lp-1.rst)
   * - lp-2
     - route
     - 49.7
     - 0
     - 3.3
     - 0
     - 0
     - 19,815
     - 56,616
     - region gates also stopped between runs, DFT and magnitude pipelines gated: 75.3 mW in all, 42.6 mW of
       standard cells (lp-2.rst)
   * - signoff-11
     - sign-off
     - 49.7
     - 0
     - 3.3
     - 0
     - 0
     - 19,815
     - 56,601
     - release 1.2's configuration on lp-2's build, with the record option: SIGNOFF PASS, 30 checks, nothing
       open (signoff-11.rst)
   * - release-5
     - sign-off
     - 49.7
     - 0
     - 3.3
     - 0
     - 0
     - 19,815
     - 56,601
     - release bars of release 1.2's configuration on its development build, equal to signoff-12's: SIGNOFF
       PASS, 31 checks, nothing open (release-5.rst)
   * - signoff-12
     - sign-off
     - 49.7
     - 0
     - 3.3
     - 0
     - 0
     - 19,815
     - 56,601
     - ``make signoff`` from a clean checkout of e9d7329: SIGNOFF PASS on releases 1.0 (30 checks), 1.1 (31), 2.0
       (31) and 1.2 (31), final DEFs equal to signoff-10's and signoff-11's, all 57 own scripts pass
       (signoff-12.rst)
   * - compact-1
     - sign-off
     - 38.4
     - 0
     - 6.0
     - 0
     - 0
     - 19,963
     - 56,601
     - release 3.0's floorplan in 198.234 x 132.030 um without spares, laid out at 6 threads: every layout,
       timing, power and IR check passes, SIGNOFF FAIL only on the frozen start, the pin order file, the record and
       the testbench's bind (compact-1.rst)
   * - compact-2
     - layout
     - 57.5
     - 0
     - 7.1
     - 0
     - 0
     - 20,126
     - 57,413
     - 59 spare clusters, port buffers again after placement, spare gates tied high; four development sign-off
       runs, one cause each; every own check of the build passes (compact-2.rst)
   * - signoff-13
     - sign-off
     - 57.3
     - 0
     - 7.1
     - 0
     - 0
     - 20,126
     - 57,413
     - release 3.0's development build with the record option: SIGNOFF PASS, 30 checks, nothing open; cells
       count the netlist that the layout starts from, 598 spare cells included (signoff-13.rst)
   * - release-6
     - sign-off
     - 57.3
     - 0
     - 7.1
     - 0
     - 0
     - 20,126
     - 57,413
     - release bars of release 3.0 on its development build, record equal to signoff-13's: SIGNOFF PASS, 31
       checks, nothing open; a clean ``make signoff`` of the five releases is still to run (release-6.rst)
   * - ci-1
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``.ci/run`` in a clean clone of 60c5997, release 1.0 with the ECO beside release 3.0: passes in 36 min 44 s,
       releases 2.0 and 1.2 not rebuilt (ci-1.rst)
   * - ci-2
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``.ci/run`` in a clean clone with release 1.0's function checks after release 3.0's chain: passes in 24 min
       14 s, releases 2.0 and 1.2 not rebuilt, final DEFs equal to the development builds (ci-2.rst)
   * - signoff-14
     - sign-off
     - 57.3
     - 0
     - 7.1
     - 0
     - 0
     - 20,126
     - 57,413
     - ``make signoff`` from a clean checkout of f1f2174: SIGNOFF PASS on releases 1.0 (30 checks), 1.1 (31), 2.0
       (31), 1.2 (31) and 3.0 (31), every final DEF equal to the earlier runs', all 80 own checks pass, 3 h 51 min;
       figures are release 3.0's (signoff-14.rst)
   * - release-7
     - sign-off
     - 57.3
     - 0
     - 7.1
     - 0
     - 0
     - 20,126
     - 57,413
     - release bars of release 3.0 on signoff-14's build, record equal to signoff-13's: SIGNOFF PASS, 31 checks,
       nothing open (release-7.rst)
