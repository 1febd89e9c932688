signoff-5: sign-off of route-5
==============================

Built from commit 559bacd with ``make floorplan place check-floorplan cts route final`` (route-4's placement,
then ``make cts route final`` with the setup margin of route-5) and ``make views``, then signed off with
``signoff run signoff/ivanhoe_tre.toml -j 10 --record``, which refreshed runs/signoff.csv. The verdict was
SIGNOFF PASS with 29 checks passed, in 21 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (synth-8)
     - signoff-5 (synth-9, route-5)
   * - setup slack, worst mode and corner
     - +58.1 ps
     - +36.8 ps (SS, ``func``, ``res_ready`` to ``res_data[35]``)
   * - hold slack, worst mode and corner
     - +6.5 ps
     - +5.5 ps (FF, ``write_data[2]`` into a capture bank)
   * - static IR drop, ``VDD`` / ``VSS`` (estimates)
     - see signoff-3
     - 0.88 % (6.19 mV) / 1.67 % (11.7 mV)
   * - power on ``workload``, TT (estimate)
     - 125.49 mW
     - 125.43 mW
   * - bench, mutants
     - 15 items; 30 of 30, 17 of 20
     - 16 items; 30 of 30, 18 of 20
   * - synthesized cells (sign-off's count)
     - 56,292
     - 56,571

The own scripts on the same database all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-floorplan, check-netlist, final-vt-mix, final-flow-gate
     - pass; SLVT 8.9 % of 64,727 cells
   * - reset-sim (four-state, RTL and netlist)
     - pass
   * - final-equiv (equiv-1's two jobs)
     - both equivalent, exit 0
   * - final-clock-gates, final-scan-sim
     - 189 gates, none with the test enable off ``scan_en``; 16 chains shifted
   * - path-groups
     - SS stall +173.2 / +31.6, broadcast +45.9 / +31.6; FF stall +380.1 / +10.1, broadcast +340.5 / +8.9 ps
   * - final-clock-report
     - clk_core SS 327.6 ps insertion, 31.8 ps skew; FF 226.1 ps, 24.0 ps
   * - views
     - 22 passed, 0 failed

The sign-off summary::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   13 of 13 items passed, 123 s
    PASS  slack        42 of 42 items passed, 124 s
    PASS  corners      11 of 11 items passed, 124 s
    PASS  crossings    7 of 7 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 169 s
    PASS  power        4 of 4 items passed, 886 s
    PASS  exceptions   3 of 3 items passed, 898 s
    PASS  constrained  19 of 19 items passed, 898 s
    PASS  clocks       16 of 16 items passed, 898 s
    PASS  sdc          23 of 23 items passed, 898 s
    PASS  bench        16 of 16 items passed, 971 s
    PASS  macros       11 of 11 items passed, 976 s
    PASS  coverage     3 of 3 items passed, 1001 s
    PASS  gatesim      24 of 24 items passed, 1041 s
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1088 s
    PASS  equiv        6 of 6 items passed, 1101 s
    PASS  routing      6 of 6 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 1202 s
    PASS  rtl          7 of 7 items passed, 1254 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
