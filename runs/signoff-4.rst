signoff-4: sign-off of the base layout with the SLVT clock tree
================================================================

Built from commit e8e2eb0 with ``make floorplan place check-floorplan cts route final`` and ``make views``, then
signed off with ``signoff run signoff/ivanhoe_tre.toml -j 10 --record``, which refreshed runs/signoff.csv. The
verdict was SIGNOFF PASS with 29 checks passed. Setup slack over every mode and corner is +58.1 ps and hold
slack +6.5 ps (signoff-3: +23.8 and +5.0). The own scripts run beside it on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report (``make final-clock-report``)
     - clk_core SS insertion 329.2 ps, skew 30.4 ps; FF 228.5 ps, 22.4 ps (route-3: 389.6 / 32.6, 248.0 / 25.2)
   * - path groups (``make path-groups``)
     - SS stall +183.5 / +30.6, broadcast +70.0 / +30.3; FF stall +405.8 / +11.4, broadcast +344.4 / +10.3 ps
   * - flow final report
     - SS setup +58.2, FF hold +6.4 ps, equal to the path-group script per group and within 0.1 ps of sign-off
   * - final-flow-gate, final-vt-mix
     - pass, SLVT 9.8 % of 64,784 cells
   * - views (``make views``)
     - 22 passed, 0 failed

Not run in this session: final-equiv (still undecided, see the pending list), reset-sim, final-scan-sim,
final-clock-gates, check-netlist and views-checks on this database, so ``make signoff`` as a whole was not run
from a clean checkout. Mutants 91, 108 and 109 survive. The sign-off summary::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 137 s
    PASS  slack        42 of 42 items passed, 139 s
    PASS  corners      11 of 11 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  macros       11 of 11 items passed, 458 s
    PASS  crossings    7 of 7 items passed, 495 s
    PASS  exceptions   3 of 3 items passed, 524 s
    PASS  clocks       16 of 16 items passed, 524 s
    PASS  constrained  19 of 19 items passed, 524 s
    PASS  sdc          23 of 23 items passed, 524 s
    PASS  coverage     3 of 3 items passed, 541 s
    PASS  power        4 of 4 items passed, 696 s
    PASS  ir           2 of 2 items passed, 885 s
    PASS  bench        15 of 15 items passed, 931 s
    PASS  routing      6 of 6 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1131 s
    PASS  equiv        6 of 6 items passed, 1160 s
    PASS  gatesim      22 of 22 items passed, 1171 s
    PASS  mutants      2 of 2 items passed, 1274 s
    PASS  rtl          7 of 7 items passed, 1329 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_window_cycles=16384 bench_burst_cycles=16384 bench_cycles=66095 synth_cells=56292 die_area_um2=30821 core_area_um2=30051 cell_area_um2=11072 wire_length_um=3.2976e+05 power_mw=125.49 period_ns=0.709 setup_slack_ns=0.058107 hold_slack_ns=0.006455 timed_endpoints=64762 exceptions=8 excepted_endpoints=416 max_delays_ns=0.709
    SIGNOFF PASS ivanhoe_tre: 29 passed; not applicable: frozen, antenna, levels, faults, record
