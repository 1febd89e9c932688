release-4: the release bars on the grade
========================================

``signoff run signoff/ivanhoe_tre_fast.toml --release`` ran on signoff-10's build of commit b530fcd (13 min
47 s). The release bars allow nothing open, and ``signoff/pending`` is empty::

   PASS  frozen       4 of 4 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  bench        16 of 16 items passed, 414 s
   PASS  power        4 of 4 items passed, 693 s
   PASS  gatesim      24 of 24 items passed, 740 s
   PASS  ir           2 of 2 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_window_cycles=16384 bench_burst_cycles=16384 bench_cycles=66091 synth_cells=58818
   ... power_mw=138.36 period_ns=0.651 setup_slack_ns=0.031127 hold_slack_ns=0.004984
   SIGNOFF PASS ivanhoe_tre_fast: 31 passed; not applicable: antenna, levels, faults

Every check passed with the figures of signoff-10. The seven checks that failed in release-3 (bench, gate
simulation, coverage, mutants, power, IR drop and the bench goals) pass, so release 2.0 is released from commit
b530fcd with signoff-10 as its sign-off run.

A whole run with ``--record`` on the same build then wrote the grade's 16 figures to ``runs/signoff.csv``
(SIGNOFF PASS, 30 checks and the record). Every value equals the one that bench-1 had written, so the file did
not change.
