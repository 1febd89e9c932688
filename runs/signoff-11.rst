signoff-11: release 1.2 on its development build
================================================

``signoff run signoff/ivanhoe_tre_lp.toml --record`` ran on lp-2's build (sources of ``lp/lp_rtl.patch`` as
committed in 7faba66, eight cores, 31 minutes), after ``make lp-views``. It wrote the build's 17 recorded figures
to ``runs/signoff.csv`` (commit bffb49c) and gave::

   PASS  goals        5 of 5 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivanhoe_tre_lp: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit or goal
     - signoff-11
   * - ``power_mw``
     - at most 85
     - 75.29
   * - ``cell_power_mw`` (total less ``macro_power_mw``, 32.68)
     - at most 44
     - 42.61
   * - setup at SS, hold at FF
     - no negative slack
     - +49.7 ps, +3.3 ps
   * - ``clk_core`` latency and skew at SS
     - 380 and 60 ps
     - 311.0 and 26.5 ps
   * - static IR drop, ``VDD`` and ``VSS``
     - 3%
     - 0.70% (4.87 mV), 1.30% (9.07 mV), estimates
   * - bench, gate simulation
     - every run
     - 16 of 16, 24 of 24
   * - coverage of lines and branches
     - 90%
     - 97.8% and 97.9%
   * - mutants, all and control
     - 85% and 70%
     - 30 of 30, 16 of 20
   * - ports, pins, pin order, outline against release 1.0's final DEF
     - unchanged
     - 0 changes each

Power and IR drop rest on the SRAMs' abstract views and are estimates. IR drop is lower than release 1.1's
(0.88% and 1.67%), with 40% less power in all.

Mutants
-------

Four control mutants survive. Survivors 109 (bit 5 of the shadow derotator's table index stuck at 0) and 110
(the register port's payload load always enabled in idle) are the two that survive in releases 1.0 and 1.1, and
the testbench notes give their reasons. Two are new, and both come from the region's clock stopping between runs:

- 90 holds the feed's pass-register gate enable ``slot_cycle < 8'd3`` at 1. Every branch of the registers behind
  that gate is already taken under ``run_start``, ``boundary``, slot cycle 0 (``starting``) or slot cycle 2, all
  inside the enable, so the mutant only clocks them more often and changes no output. The checker's proof did
  not decide it within its time, so it stays a survivor.
- 100 drops ``run_start`` as the first condition of the same registers' update, for ``main_next_made`` alone. The
  mutant acts only where a run starts in slot cycle 2. Between runs the region now stops at the slot cycle where
  the last run ended, and a run start restarts the count. A probe of the slot count at every run start of the
  ``tracking``, ``workload``, ``collisions`` and ``lanes`` runs found 0 after reset and 44 after a run, never 2,
  and the end of a run lies at a fixed point of the schedule. In release
  1.1 the slot count kept running between runs.

No test was added for them, since neither changes an output in any reachable state. The control share of 80% is
above the 70% bar.
