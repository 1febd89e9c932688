release-7: release bars of release 3.0 on the build of signoff-14
=================================================================

``signoff run signoff/ivanhoe_tre_compact.toml --release`` ran on the build that ``make signoff`` made in a clean
clone of commit f1f2174 (signoff-14), once that run's five sign-off runs had ended. It took 26 minutes on cores 8
to 14 with seven jobs, beside the last own checks of signoff-14, and passed with nothing open::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 178 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivanhoe_tre_compact: 31 passed; not applicable: antenna, levels, faults

The final DEF (49004fff…) equals the development build's of release-6 and signoff-13, and every figure equals
signoff-13's row of ``runs/signoff.csv``: setup +57.3 ps at SS, hold +7.1 ps at FF, 75.96 mW of power and
43.23 mW in the standard cells, 26,173 um2 of die.
