signoff-14: make signoff from a clean checkout, releases 1.0, 1.1, 2.0, 1.2 and 3.0
===================================================================================

``make signoff`` ran in a clean clone of commit f1f2174, with an empty build folder, on all 15 cores. It built
releases 1.0, 1.1, 2.0 and 1.2 one after another on cores 0 to 7 and release 3.0 beside them on cores 8 to 14,
wrote every release's views, ran the five sign-off runs one at a time on cores 8 to 14 and the own checks of all
five releases in two groups on cores 0 to 3 and 4 to 7. It took 3 h 50 min 44 s and exited with 0::

   summary of make signoff
     PASS  signoff command, release-1.0
     PASS  signoff command, release-1.1
     PASS  signoff command, release-2.0
     PASS  signoff command, release-1.2
     PASS  signoff command, release-3.0
     PASS  check-floorplan
     ...
     PASS  compact-check-spares-bad
     ...
     PASS  compact-views-checks

   SIGNOFF PASS ivanhoe_tre_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ivanhoe_tre: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ivanhoe_tre_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ivanhoe_tre_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ivanhoe_tre_lp: 31 passed; not applicable: antenna, levels, faults

All 80 own checks passed: 12 of release 1.0, 13 of release 1.1, 16 of the grade, 20 of release 1.2 and 19 of
release 3.0 (release 1.2's netlist check is counted in both of the last two). ``signoff/pending`` is empty. The
record check of every configuration passed, so each figure lies within 2% of its row in ``runs/signoff.csv``.
Once the five sign-off runs had ended, the release run of release 3.0 ran on the same build (release-7).

Time
----

.. list-table::
   :header-rows: 1

   * - stage
     - cores
     - wall time
   * - builds of releases 1.0, 1.1, 2.0 and 1.2, to GDS with views
     - 0 to 7
     - 13 min
   * - build of release 3.0 and its views
     - 8 to 14
     - 4 min
   * - sign-off runs: 3.0, 1.0, 1.1, 2.0, 1.2
     - 8 to 14
     - 31, 36, 32, 31 and 28 min
   * - own checks of releases 1.0 and 1.1
     - 0 to 3
     - 38 min
   * - own checks of releases 2.0, 1.2 and 3.0
     - 4 to 7
     - 3 h 37 min

The second group of own checks set the time. Its early check of release 2.0 takes the sign-off lock, so the group
waited from the end of the builds until the last sign-off run had ended (2 h 30 min), and its early check of
release 1.2 then waited 26 min more for the release run of release-7, which had been queued on the same lock.
Without that release run the whole took about 3 h 25 min. Running the early checks ahead of the sign-off runs
would save most of the wait, and was not tried here.

Final layouts
-------------

Every layout rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - final DEF
     - earlier run
     - signoff-14
   * - release 1.0 (``base/6_final.def``)
     - f2cb0e42f4a6cc11907ab6fb34181b3a (signoff-12)
     - f2cb0e42f4a6cc11907ab6fb34181b3a
   * - release 1.1 (``eco1/6_final.def``)
     - 938210a65b45470aeb6d8959217f081c (signoff-12)
     - 938210a65b45470aeb6d8959217f081c
   * - release 2.0 (``fast/6_final.def``)
     - 7bc054bd03e767f33aa181353944ca0c (signoff-12)
     - 7bc054bd03e767f33aa181353944ca0c
   * - release 1.2 (``lp/6_final.def``)
     - a6010dc315a381a29e5e3714efdfd5c8 (signoff-12)
     - a6010dc315a381a29e5e3714efdfd5c8
   * - release 3.0 (``compact/6_final.def``)
     - 49004fff378269a1e479c20bac9bdc27 (signoff-13, ci-2)
     - 49004fff378269a1e479c20bac9bdc27

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 2.0
     - release 1.2
     - release 3.0
   * - ``clk_core`` period
     - 709 ps
     - 709 ps
     - 651 ps
     - 709 ps
     - 709 ps
   * - setup slack, SS / hold slack, FF
     - +36.8 / +5.5 ps
     - +35.6 / +5.5 ps
     - +31.1 / +5.0 ps
     - +49.7 / +3.3 ps
     - +57.3 / +7.1 ps
   * - die area
     - 30,821 um2
     - 30,821 um2
     - 30,821 um2
     - 30,821 um2
     - 26,173 um2
   * - power of the workload, TT (standard cells)
     - 125.4 mW
     - 125.4 mW
     - 138.4 mW
     - 75.3 mW (42.6)
     - 76.0 mW (43.2)
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.88% / 1.67%
     - 0.88% / 1.67%
     - 0.91% / 1.60%
     - 0.70% / 1.30%
     - 1.49% / 1.57%
   * - coverage, lines and branches
     - 97.8%, 97.9%
     - 97.8%, 97.9%
     - 97.8%, 97.9%
     - 97.8%, 97.9%
     - 97.8%, 97.9%
   * - mutants, main draw and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - cells synthesized
     - 56,571
     - 56,401
     - 58,818
     - 56,601
     - 57,413 (598 spares)

Power and IR drop rest on the SRAMs' abstract views and are estimates. Release 3.0's cell count is that of the
netlist its layout starts from, spare cells included. Its control survivors are release 1.2's four (90, 100, 109
and 110). Survivor 100 is covered by the slot-count assertion in the project's own bench runs
(``make compact-slot-start``, passed here), which the sign-off command's mutant runs do not load.
