bench-1: the testbench's clocks at the grade's period
=====================================================

Cause
-----

The testbench rounded ``clk_core`` to a multiple of 8 ps and made ``clk_cfg`` exactly 23/4 of it. At the
grade's ``+period_ns=0.651`` that is 648 ps and 3,726 ps, and the testbench's own start check, which holds
``clk_cfg`` within 1% of 4.069 ns, stopped every run before reset (signoff-8, finding R29)::

   BENCH FAIL: clk_core 648 ps and clk_cfg 3726 ps are not within 1% of 0.651 ns and 4.069 ns

Bench, gate simulation, coverage, mutants, power, IR drop and both throughput goals of the grade were open for
that reason alone.

Fix
---

``clk_cfg`` is now the whole number of quarters of the rounded ``clk_core`` nearest 4.069 ns, which is one line
of ``tb/ivanhoe_tre_tb.sv`` and its comment. Four ``clk_cfg`` periods stay a whole number of ``clk_core``
periods, ``clk_cfg`` still starts about a sixteenth of a ``clk_core`` period late so that no two edges meet,
and every ``START`` is still raised on a ``clk_cfg`` edge whose index is a multiple of 4. No check, time-out,
expected value or test changed, and the release 1.1 testbench patch applies without an offset.

.. list-table::
   :header-rows: 1

   * - ``+period_ns``
     - ``clk_core``
     - ratio
     - ``clk_cfg``
     - phase repeat
   * - 0.709
     - 712 ps
     - 23/4 (as before)
     - 4,094 ps
     - 16,376 ps, 23 ``clk_core`` cycles
   * - 0.651
     - 648 ps
     - 25/4
     - 4,050 ps
     - 16,200 ps, 25 ``clk_core`` cycles

No change at 0.709 ns
---------------------

The 12 bench runs of ``signoff/ivanhoe_tre.toml`` and of ``signoff/ivanhoe_tre_eco1.toml`` ran with the new
testbench on the development build (``signoff run ... --only bench``, both PASS, 16 of 16 items each), and
their logs were compared with those of signoff-9, which ran the previous testbench on a clean build. The
simulator's own lines that carry the checkout path, the wall time and the processor time were set aside::

   norm() { sed -e "s|$2/||" -e 's/; walltime .*//' -e '/^- Verilator: cpu .* threads/d' "$1"; }
   diff <(norm OLD/run.test=T.log /work/clone9) <(norm NEW/run.test=T.log /work/main)

All 24 pairs are identical line for line (424 lines compared of 448), the ``$finish`` time of each run
included. Both configurations print ``clk_core 712 ps, clk_cfg 4094 ps`` and ``bench_window_cycles``, ``bench_burst_cycles`` and
``bench_cycles`` of 16,384, 16,384 and 66,095, as in signoff-9.

The grade at 0.651 ns
---------------------

``signoff run signoff/ivanhoe_tre_fast.toml`` on the fast-3 build, with ``signoff/pending`` empty, passed every
check except the record, which failed only because the figures that the testbench gives had never been
recorded::

   PASS  coverage     3 of 3 items passed, 966 s
   PASS  bench        16 of 16 items passed, 1013 s
   PASS  power        4 of 4 items passed, 1129 s
   PASS  gatesim      24 of 24 items passed, 1212 s
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  mutants      2 of 2 items passed, 1354 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       13 of 14 items passed, 0 s
         fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_burst_cycles,
         bench_cycles, bench_window_cycles, power_mw
   SIGNOFF FAIL ivanhoe_tre_fast (not signed off): 30 passed; failed: record

A run of bench and power with ``--record`` then wrote those four figures to ``runs/signoff.csv``. The rows of
releases 1.0 and 1.1 did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (0.651 ns)
     - bench-1 (0.651 ns)
   * - bench, 12 runs
     - every run stops at the clock check
     - 12 of 12 pass
   * - ``bench_window_cycles``, ``bench_burst_cycles``
     - not printed
     - 16,384 and 16,384
   * - gate simulation, synthesized and final netlists, 12 runs each
     - 0 of 24
     - 24 of 24
   * - coverage, lines and branches
     - not collected
     - 97.8% and 97.9%
   * - mutants, main draw and control
     - not judged
     - 30 of 30, 18 of 20
   * - power, workload at TT
     - not measured
     - 138.4 mW (release 1.1: 125.4 mW at 0.709 ns)
   * - static IR drop, ``VDD`` and ``VSS``
     - not measured (about 1.0% and 1.9% estimated)
     - 0.91% and 1.60%

The control mutants that survive are the two of releases 1.0 and 1.1, numbered 110 and 111 in the grade's draw
(the shadow derotator's index bit 5, and the register port's payload load enable), for the reasons given in the
testbench notes. The power and IR figures rest on the SRAMs' abstract views and the grade's SRAM powers
(1.634 and 0.872 mW), so they are estimates. IR drop stays close to release 1.1's (0.88% and 1.67%) although
power rose by 10%. The worst ``VSS`` point moved from a clock trunk buffer at the south edge (137.3, 1.6) to a
clock buffer at (40.2, 15.7), in the grade's own tree. The spread of the drop was not analysed further.

The latency check of finding R24 ran at both periods (``make fast-latency``): all 9 pairs of traces are
identical at 0.651 ns as at 0.709 ns, and the copy with one register on the tracker's done pulse fails at both
(``LATENCY FAIL: 8 of 8 runs differ``). The project's stand-ins at 0.709 ns (``fast-bench`` and
``fast-gatesim``) left CI and ``make signoff``, since sign-off's bench and gate simulation cover the same runs
at the grade's period.

Not run here: the whole clean build, which is signoff-10.
