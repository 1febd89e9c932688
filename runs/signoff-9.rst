signoff-9: make signoff from a clean checkout, releases 1.0, 1.1 and 2.0
=========================================================================

``make signoff`` ran in a clean clone of commit b88e6ff, with an empty build folder. It built release 1.0 to
GDS with its views and signed it off, built and signed off the release 1.1 ECO, then synthesized the grade's
sources, laid them out, wrote the grade's views and signed off the grade's configuration, and ran the own
checks of all three releases. It took 112 minutes, the last 45 of them beside a run of ``.ci/run`` in another
clean clone.

::

   summary of make signoff
     PASS  signoff command, release-1.0
     PASS  signoff command, release-1.1
     FAIL  signoff command, release-2.0: SIGNOFF OPEN ivanhoe_tre_fast (not signed off): 24 passed; open: bench,
           coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, levels, faults
     PASS  check-floorplan
     ...
     PASS  fast-views-checks

All 45 own checks passed: 12 of release 1.0, 13 of release 1.1 and 20 of the grade. The target exits with an
error, because release 2.0's verdict is SIGNOFF OPEN and not SIGNOFF PASS. What is open is the testbench at the
grade's period (signoff-8), and nothing else failed.

Releases 1.0 and 1.1 unchanged
------------------------------

The grade changed scripts that releases 1.0 and 1.1 share: the flow's make include takes the design
configuration from a variable, the floorplan check reads a configuration's settings and an optional ceiling,
the clock report reads an optional constraints file, and the sign-off settings common to every configuration
were split into ``signoff/ivanhoe_tre.modes.toml`` and ``signoff/ivanhoe_tre.common.toml``. Both releases
rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - final DEF
     - signoff-7
     - signoff-9
   * - release 1.0 (``base/6_final.def``)
     - f2cb0e42f4a6cc11907ab6fb34181b3a
     - f2cb0e42f4a6cc11907ab6fb34181b3a
   * - release 1.1 (``eco1/6_final.def``)
     - 938210a65b45470aeb6d8959217f081c
     - 938210a65b45470aeb6d8959217f081c

Release 1.0 passed 30 checks (setup +36.8 ps at SS, hold +5.5 ps at FF) and release 1.1 passed 31 (+35.6 and
+5.5 ps), each with the figures of its own rows in ``runs/signoff.csv``.

Release 2.0
-----------

The grade's final DEF (7bc054bd03e767f33aa181353944ca0c) and synthesized netlist are those of fast-3, byte for
byte, and its figures equal signoff-8's, which the record check now compares (14 of 14 items): setup +31.1 ps at
SS, hold +5.0 ps at FF, 58,818 cells synthesized. It is not signed off while the bench, gate simulation,
coverage, mutants, power, IR and bench-goal rows stand in ``signoff/pending``.

CI
--

``.ci/run`` in a clean clone of the same commit, with ``CI=true`` and an empty ``HOME``, ran ``make ci`` to
the end without an error in 44 min 41 s, beside the own checks of this run. Its new part for the grade gave
SIGNOFF PARTIAL on lock, design and bench with the bench open as listed, ``LATENCY PASS: 9 runs``, the failing
latency check on the copy with an added register (``LATENCY FAIL: 8 of 8 runs differ or cannot be compared``),
the grade's flow with its flow gate, the floorplan check (63.83%, stated 63.8%), the early checks and both jobs
of the final-netlist equivalence.
