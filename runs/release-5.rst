release-5: the release bars on release 1.2
==========================================

``signoff run signoff/ivanhoe_tre_lp.toml --release`` ran on the development build of release 1.2 (seven cores,
about 31 minutes), whose final DEF (a6010dc3…) and synthesized netlist (41f8f82f…) are byte for byte those that
``make signoff`` rebuilt from a clean checkout of e9d7329 (signoff-12) and that ``.ci/run`` rebuilt in another
clean clone. The release bars allow nothing open, and ``signoff/pending`` is empty::

   PASS  frozen       4 of 4 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 989 s
   PASS  bench        16 of 16 items passed, 1134 s
   PASS  power        4 of 4 items passed, 1378 s
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  gatesim      24 of 24 items passed, 1679 s
   PASS  mutants      2 of 2 items passed, 1818 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=75.293 cell_power_mw=42.609 setup_slack_ns=0.049655 hold_slack_ns=0.003275
   SIGNOFF PASS ivanhoe_tre_lp: 31 passed; not applicable: antenna, levels, faults

Every check passed with the figures of signoff-11, and the record check passed on all 19 of its items against
the figures that signoff-11 had written.
