signoff-8: the grade's sign-off on fast-3
=========================================

``signoff run signoff/ivanhoe_tre_fast.toml --record`` ran on the layout of fast-3 with its views (15 min 23 s).
The configuration includes the grade's locked limits and holds ports, pins, pin order and outline to release
1.0's final DEF. Every check of the layout and of the netlists passed, and the verdict was SIGNOFF OPEN, because
every run of the testbench stops at its start at the grade's period::

   PASS  frozen       4 of 4 items passed, 169 s
   PASS  slack        42 of 42 items passed, 161 s
   PASS  clocks       16 of 16 items passed, 514 s
   PASS  equiv        6 of 6 items passed, 757 s
   PASS  drc          3 of 3 items passed, 760 s
   OPEN  bench        0 of 12 items passed, 608 s
           fail run/test=workload: BENCH FAIL: clk_core 648 ps and clk_cfg 3726 ps are not within 1% of
           0.651 ns and 4.069 ns
   figures: synth_cells=58818 ... setup_slack_ns=0.031127 hold_slack_ns=0.004984 ...
   SIGNOFF OPEN ivanhoe_tre_fast (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power,
   ir, goals; not applicable: antenna, levels, faults, record

The testbench at the grade's period
-----------------------------------

Sign-off adds ``+period_ns=0.651`` to each run. The locked testbench rounds ``clk_core`` to a multiple of 8 ps
(648 ps) and makes ``clk_cfg`` exactly 23/4 of it, which is 3,726 ps, and its start check wants ``clk_cfg``
within 1% of 4,069 ps. Only a ``clk_core`` between about 700 and 715 ps passes that check, so every run of
bench, gate simulation, coverage and mutants stops before reset, the workload run gives no activity for power
and IR drop, and the two throughput figures are not printed. These checks stand in ``signoff/pending`` with
that reason. The grade is not signed off until the testbench makes ``clk_cfg`` from its own period rather than
from the ratio.

The project's own runs stand in, at 0.709 ns, where the bench runs and where the cycles are the same because the
ratio of the clocks is fixed:

- ``make fast-bench``: the 12 runs on the grade's RTL all end in BENCH PASS, with ``window_cycles`` and
  ``burst_cycles`` 16,384. It fails on a copy with one result bit inverted (``make fast-bench-bad``).
- ``make fast-gatesim``: workload and collisions on the final and the synthesized netlist pass, with the RTL's
  cycles and stalls (1,103 stalls in collisions). It fails on a netlist with one output buffer made an inverter.
- ``make fast-latency``: release 1.1 and the grade on nine runs, every result beat and register access equal in
  value and cycle, the traces identical.
- ``make fast-equiv-release11``: the grade's synthesized netlist is equal to release 1.1's RTL.

Coverage and mutants of the grade's RTL are not measured. IR drop is not measured either. Release 1.1 read
0.88% on VDD and 1.67% on VSS at 125.4 mW, and scaling its logic power by the clock and the cell count and its
SRAM power to 20.7 mW gives about 1.0% and 1.9%, which is an estimate by arithmetic and no measurement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - grade (signoff-8)
     - release 1.1 (signoff-7)
   * - setup at SS / hold at FF, func
     - +31.1 / +5.0 ps
     - +35.6 / +5.5 ps
   * - setup at TT and FF, func
     - +104.2 and +139.8 ps
     -
   * - setup at SS, shift
     - +230.7 ps
     -
   * - cells synthesized
     - 58,818
     - 56,401
   * - cells placed, fill and taps excluded
     - 68,340
     -
   * - utilization of the core (sign-off)
     - 67.7%
     -
   * - wire length
     - 335,328 um
     - 327,074 um
   * - clock latency and skew (sign-off)
     - 300.6 and 30.6 ps
     -
   * - port registers' skew against the mean
     - 15.8 ps (limit 30)
     -

The project's own checks on the same layout: ``clk_core`` insertion 322.2 ps and skew 31.1 ps at SS, 222.6 and
21.8 ps at FF (``make fast-clock-report``); path groups at SS setup +143.0 (``stall``) and +45.8 ps
(``broadcast``), hold +33.6 and +30.8 ps, at FF hold +10.7 and +8.4 ps (``make fast-path-groups``); SLVT 11.7% of
the standard cells (``make fast-vt-mix``); utilization 63.83% at the floorplan against the stated 63.8%, at
most 70% (``make fast-check-floorplan``); the views check passes with gaps of at most 0.65 ps (SS) and 0.28 ps
(FF) between the models and flat timing (``make fast-views-checks``).

A first sign-off of fast-2 gave the same open checks and +32.2 / +7.6 ps. On fast-2 the views check failed, by
7.7 ps on the hold of ``res_ready`` at SS, and the equivalence with release 1.1 ended without an answer (fast-1).
