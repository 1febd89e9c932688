signoff-7: make signoff from a clean checkout, release 1.0 and release 1.1
===========================================================================

``make signoff`` ran in a clean clone of commit c5f71b9, with an empty build folder. It built release 1.0 from
synthesis to GDS with its views, signed it off, applied the release 1.1 patches to a copy of the sources,
synthesized the copy, ran the ECO on the release 1.0 routed database, built the ECO's views, signed off the
release 1.1 configuration, and then ran every own check of both releases. The target exited 0 after 67
minutes.

Both verdicts were SIGNOFF PASS. Release 1.0 passed 30 checks with every figure equal to signoff-6's, and the
record check passed on its rows. Release 1.1 passed 31 checks, the lock and record checks among them, and its
figures equal those recorded by eco-1. The ECO's final DEF is byte for byte that of eco-1, so the final run
changed what the trial had changed and nothing else::

    PASS  frozen       6 of 6 items passed, 195 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=56401 ... setup_slack_ns=0.035592 hold_slack_ns=0.005508 ...
    SIGNOFF PASS ivanhoe_tre_eco1: 31 passed; not applicable: antenna, levels, faults

Frozen gave ``cells_added=22 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=79``, within the
goals of 22, 0, 0, 0 and 85 that were set from eco-1 before this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS / hold at FF (sign-off)
     - +36.8 / +5.5 ps
     - +35.6 / +5.5 ps
   * - ``stall`` setup at SS / hold at FF
     - +173.2 / +10.1 ps
     - +173.2 / +10.1 ps
   * - ``broadcast`` setup at SS / hold at FF
     - +45.9 / +8.9 ps
     - +45.9 / +8.9 ps
   * - ``clk_core`` insertion / skew at SS
     - 327.6 / 31.8 ps
     - 327.6 / 31.8 ps
   * - ``clk_core`` insertion / skew at FF
     - 226.1 / 24.0 ps
     - 226.1 / 24.0 ps
   * - SLVT share
     - 8.9%
     - 8.9%
   * - mutants, coverage of lines and branches
     - 30 of 30, 18 of 20; 97.8%, 97.9%
     - 30 of 30, 18 of 20; 97.8%, 97.9%
   * - IR drop, VDD / VSS (estimates)
     - 0.88% / 1.67%
     - 0.88% / 1.67%

The summary of the target::

    PASS  signoff command, release-1.0
    PASS  signoff command, release-1.1
    PASS  check-floorplan ... PASS  views-checks        (12 checks of release 1.0)
    PASS  drop-counter-test ... PASS  eco1-views-checks (13 checks of release 1.1)

Among the own checks, both equivalence targets proved their final netlists equal to their RTL, the scan shift
passed through 16 of 16 chains on each layout, and the views checks passed on both, with the ECO's hand-off
constraints within 0.00 ps of the project's at SS and FF and its model arcs within 0.64 ps at SS. This is the
first ``make signoff`` that runs ``views-checks`` for release 1.0.
