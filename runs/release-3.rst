release-3: the release bars on the grade
========================================

``signoff run signoff/ivanhoe_tre_fast.toml --release`` ran on signoff-9's build of commit b88e6ff (13 min
35 s). The release bars allow nothing open, so the checks that ``signoff/pending`` lists fail there::

   FAIL  bench        0 of 12 items passed, 480 s
   ERROR mutants      0 of 1 items passed, 505 s
   ERROR power        0 of 1 items passed, 612 s
   ERROR ir           0 of 1 items passed, 612 s
   ERROR coverage     1 of 2 items passed, 644 s
   FAIL  gatesim      0 of 24 items passed, 726 s
   ERROR goals        1 of 3 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF FAIL ivanhoe_tre_fast (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power,
   ir, goals; not applicable: antenna, levels, faults

Every failure is the one of signoff-8: each run of the locked testbench stops at its clock check at 0.651 ns.
The other 24 checks passed, with the figures of signoff-8. Release 2.0 is therefore not released. Its views,
notes and figures stand as the best layout (fast-3), and the run is to be repeated once the testbench accepts
the grade's clocks.
