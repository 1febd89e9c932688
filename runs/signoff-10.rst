signoff-10: make signoff from a clean checkout, releases 1.0, 1.1 and 2.0
==========================================================================

``make signoff`` ran in a clean clone of commit b530fcd, with an empty build folder. It built release 1.0 to
GDS with its views and signed it off, built and signed off the release 1.1 ECO, then synthesized the grade's
sources, laid them out, wrote the grade's views, signed off the grade's configuration and ran the own checks of
all three releases. It took 94 minutes and exited with 0, the last 39 of them beside a run of ``.ci/run`` in
another clean clone.

::

   summary of make signoff
     PASS  signoff command, release-1.0
     PASS  signoff command, release-1.1
     PASS  signoff command, release-2.0
     PASS  check-floorplan
     ...
     PASS  fast-latency
     PASS  fast-latency-bad
     ...
     PASS  fast-views-checks

   SIGNOFF PASS ivanhoe_tre: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ivanhoe_tre_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ivanhoe_tre_fast: 31 passed; not applicable: antenna, levels, faults

All 43 own checks passed: 12 of release 1.0, 13 of release 1.1 and 18 of the grade, which no longer has the
bench stand-ins at 0.709 ns (bench-1). ``signoff/pending`` is empty.

Final layouts
-------------

Every layout rebuilt byte for byte, and so did the grade's synthesized netlist (a7a17ab1… as in fast-3):

.. list-table::
   :header-rows: 1

   * - final DEF
     - earlier run
     - signoff-10
   * - release 1.0 (``base/6_final.def``)
     - f2cb0e42f4a6cc11907ab6fb34181b3a (signoff-7)
     - f2cb0e42f4a6cc11907ab6fb34181b3a
   * - release 1.1 (``eco1/6_final.def``)
     - 938210a65b45470aeb6d8959217f081c (signoff-7)
     - 938210a65b45470aeb6d8959217f081c
   * - release 2.0 (``fast/6_final.def``)
     - 7bc054bd03e767f33aa181353944ca0c (fast-3)
     - 7bc054bd03e767f33aa181353944ca0c

Figures
-------

The record check passed on every configuration (18 of 18 items), so each figure lies within 2% of its row in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 2.0
   * - ``clk_core`` period
     - 709 ps
     - 709 ps
     - 651 ps
   * - setup slack, SS / hold slack, FF
     - +36.8 / +5.5 ps
     - +35.6 / +5.5 ps
     - +31.1 / +5.0 ps
   * - ``window_cycles``, ``burst_cycles``
     - 16,384, 16,384
     - 16,384, 16,384
     - 16,384, 16,384
   * - coverage, lines and branches
     - 97.8%, 97.9%
     - 97.8%, 97.9%
     - 97.8%, 97.9%
   * - mutants, main draw and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - power of the workload, TT
     - 125.4 mW
     - 125.4 mW
     - 138.4 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.88% / 1.67%
     - 0.88% / 1.67%
     - 0.91% / 1.60%
   * - cells synthesized
     - 56,571
     - 56,401
     - 58,818

Releases 1.0 and 1.1 ran with the testbench whose ``clk_cfg`` follows the period. At 0.709 ns it makes the
same clocks as before (712 and 4,094 ps), and their figures equal signoff-9's. Power and IR drop rest on the
SRAMs' abstract views and are estimates.

CI
--

``.ci/run`` in a clean clone of commit cab1806 (the same build files as b530fcd, and the bench-1 record), with
``CI=true`` and an empty ``HOME``, ran ``make ci`` to the end without an error in 38 min 57 s. For the grade it
gave SIGNOFF PARTIAL on lock, design and bench with nothing open, ``LATENCY PASS: 9 runs`` at 0.651 ns and at
0.709 ns, ``LATENCY FAIL: 8 of 8 runs differ or cannot be compared`` on the failing copy at both periods, the
grade's flow with its flow gate and floorplan check, the early checks and both jobs of the final-netlist
equivalence.
