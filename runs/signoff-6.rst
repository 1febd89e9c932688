signoff-6: make signoff from a clean checkout
=============================================

A clean clone of commit 8cfea14, with an empty build folder, was built and signed off with::

    make signoff

The target took 22.6 minutes. It ran synthesis, every stage of the layout flow to GDS and the hand-off views,
then the sign-off command and every own script. The command printed SIGNOFF PASS with 30 checks passed (the
record check among them, against runs/signoff.csv from signoff-5), and the target exited 0. Every figure equals
signoff-5's: setup +36.8 ps at SS, hold +5.5 ps at FF, 56,571 synthesized cells by sign-off's count, 125.43 mW
on the workload.

The target's summary::

    summary of make signoff
      PASS  signoff command
      PASS  check-floorplan
      PASS  check-netlist
      PASS  reset-sim
      PASS  final-equiv
      PASS  final-vt-mix
      PASS  final-flow-gate
      PASS  final-clock-gates
      PASS  final-scan-sim
      PASS  path-groups
      PASS  final-clock-report
      PASS  views

Figures of the own scripts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - final-clock-report
     - clk_core SS insertion 327.6 ps, skew 31.8 ps; FF 226.1 ps, 24.0 ps; clk_cfg SS 123.5 ps, 2.5 ps
   * - path-groups
     - SS stall +173.2 / +31.6, broadcast +45.9 / +31.6; FF stall +380.1 / +10.1, broadcast +340.5 / +8.9 ps
   * - final-vt-mix
     - SLVT 8.9 % of the standard cells
   * - final-scan-sim
     - 16 chains shifted in 1,676 cycles
   * - final-equiv
     - both jobs equivalent
   * - views
     - 23 passed, 0 failed

Not part of the target and not run in this checkout: ``make views-checks`` (run on route-5 in views-2, with the
same views) and the flow's ECO stage, which the layout does not need.

The sign-off summary::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  crossings    7 of 7 items passed, 101 s
    PASS  macros       11 of 11 items passed, 134 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        42 of 42 items passed, 143 s
    PASS  corners      11 of 11 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 210 s
    PASS  exceptions   3 of 3 items passed, 386 s
    PASS  constrained  19 of 19 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 387 s
    PASS  sdc          23 of 23 items passed, 387 s
    PASS  coverage     3 of 3 items passed, 529 s
    PASS  bench        16 of 16 items passed, 558 s
    PASS  power        4 of 4 items passed, 698 s
    PASS  routing      6 of 6 items passed, 717 s
    PASS  gatesim      24 of 24 items passed, 734 s
    PASS  drc          3 of 3 items passed, 739 s
    PASS  equiv        6 of 6 items passed, 760 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  mutants      2 of 2 items passed, 825 s
    PASS  rtl          7 of 7 items passed, 886 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ivanhoe_tre: 30 passed; not applicable: frozen, antenna, levels, faults
