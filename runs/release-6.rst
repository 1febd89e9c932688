release-6: release bars of release 3.0 on its development build
================================================================

``signoff run signoff/ivanhoe_tre_compact.toml --release`` on compact-2's development build (final DEF
49004fff…, the one that CI rebuilt byte for byte in ci-1) passed with nothing open, its record check comparing
every figure with signoff-13's row of ``runs/signoff.csv``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivanhoe_tre_compact: 31 passed; not applicable: antenna, levels, faults

It ran on cores 8 to 14 with seven jobs, beside the last 15 minutes of CI and then the view checks. The view
checks of release 3.0 passed on the same build (``make compact-views compact-views-checks``), with a new abstract
whose pins stand where ``doc/ivanhoe_tre_compact.pins`` puts them and 223 pins in release 1.0's edges and order.
The one ``make signoff`` from a clean checkout that rebuilds and signs off all five releases has not been run, so
release 3.0 is not yet signed off.
