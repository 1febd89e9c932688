signoff-12: make signoff from a clean checkout, releases 1.0, 1.1, 2.0 and 1.2
===============================================================================

``make signoff`` ran in a clean clone of commit e9d7329, with an empty build folder, on eight cores. It built and
signed off release 1.0, the release 1.1 ECO and the release 2.0 grade as in signoff-10, then synthesized release
1.2's sources, laid them out, wrote their views, signed off the build's configuration and ran the own checks of
all four releases. It took 196 min 26 s and exited with 0. For its first hour ``.ci/run`` ran beside it in
another clean clone, on the other seven cores.

::

   summary of make signoff
     PASS  signoff command, release-1.0
     PASS  signoff command, release-1.1
     PASS  signoff command, release-2.0
     PASS  signoff command, release-1.2
     PASS  check-floorplan
     ...
     PASS  lp-memory-clocks
     PASS  lp-memory-clocks-bad
     ...
     PASS  lp-views-checks

   SIGNOFF PASS ivanhoe_tre: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ivanhoe_tre_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ivanhoe_tre_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ivanhoe_tre_lp: 31 passed; not applicable: antenna, levels, faults

All 57 own checks passed: 12 of release 1.0, 13 of release 1.1, 16 of the grade and 16 of release 1.2.
``signoff/pending`` is empty.

Final layouts
-------------

Every layout rebuilt byte for byte, and release 1.2's equals the development build's of signoff-11:

.. list-table::
   :header-rows: 1

   * - final DEF
     - earlier run
     - signoff-12
   * - release 1.0 (``base/6_final.def``)
     - f2cb0e42f4a6cc11907ab6fb34181b3a (signoff-10)
     - f2cb0e42f4a6cc11907ab6fb34181b3a
   * - release 1.1 (``eco1/6_final.def``)
     - 938210a65b45470aeb6d8959217f081c (signoff-10)
     - 938210a65b45470aeb6d8959217f081c
   * - release 2.0 (``fast/6_final.def``)
     - 7bc054bd03e767f33aa181353944ca0c (signoff-10)
     - 7bc054bd03e767f33aa181353944ca0c
   * - release 1.2 (``lp/6_final.def``)
     - a6010dc315a381a29e5e3714efdfd5c8 (signoff-11)
     - a6010dc315a381a29e5e3714efdfd5c8

Release 1.2's synthesized netlist (41f8f82f…) also equals the development build's.

Figures
-------

The record check passed on every configuration, so each figure lies within 2% of its row in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 2.0
     - release 1.2
   * - ``clk_core`` period
     - 709 ps
     - 709 ps
     - 651 ps
     - 709 ps
   * - setup slack, SS / hold slack, FF
     - +36.8 / +5.5 ps
     - +35.6 / +5.5 ps
     - +31.1 / +5.0 ps
     - +49.7 / +3.3 ps
   * - coverage, lines and branches
     - 97.8%, 97.9%
     - 97.8%, 97.9%
     - 97.8%, 97.9%
     - 97.8%, 97.9%
   * - mutants, main draw and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 16 of 20
   * - power of the workload, TT
     - 125.4 mW
     - 125.4 mW
     - 138.4 mW
     - 75.3 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.88% / 1.67%
     - 0.88% / 1.67%
     - 0.91% / 1.60%
     - 0.70% / 1.30%
   * - cells synthesized
     - 56,571
     - 56,401
     - 58,818
     - 56,601

Power and IR drop rest on the SRAMs' abstract views and are estimates. The two control mutants that survive in
release 1.2 beyond release 1.1's two are explained in signoff-11.

CI
--

``.ci/run`` in a clean clone of commit e9d7329, with ``CI=true`` and an empty ``HOME``, ran ``make ci`` to the
end without an error in 57 min 27 s, on seven cores beside this run. For release 1.2 it gave SIGNOFF PARTIAL on
lock, design and bench with nothing open, ``LATENCY PASS: 9 runs``, ``MEMORY CLOCKS PASS`` on both runs and
``MEMORY CLOCKS FAIL`` on all three runs of the faulty copies, the build's flow with its flow gate and floorplan
check, the early checks and both jobs of the final-netlist equivalence. Its final DEF of release 1.2 is
a6010dc3… as well.
