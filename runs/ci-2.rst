ci-2: CI with release 1.0's function checks on release 3.0's cores
===================================================================

In ci-1 the release 1.0 chain took 36 minutes and release 3.0's 12, and the chain of release 1.0 began with the
sign-off command's function checks (lock, design, bench, coverage and mutants, 12 minutes), which read no layout.
Those checks now follow release 3.0's chain on cores 8 to 14, at seven jobs. ``.ci/run`` in a clean clone of
the commit that made the change, with ``CI=true`` and an empty HOME, on the idle machine, passed in 24 min 14 s::

   step                         cores     seconds
   check-netlist reset-sim      0-7            16
   ci-flow                      0-7           157
   ci-early                     0-7            97
   check-placed                 0-7             7
   ci-compact                   8-14          720
   ci-layout                    0-7           579
   ci-equiv                     0-7            88
   ci-function                  8-14          703
   ci-eco1                      0-7           503
   make ci                      0-7,8-14     1453
   steps: 12 passed, 0 failed

Releases 2.0 and 1.2 were not rebuilt, their inputs equal to those of e9d7329. The chains now end within a
minute of each other (1,423 s on cores 8 to 14, about 1,450 s on cores 0 to 7), and the final DEFs equal the
development builds byte for byte (release 1.0 f2cb0e42…, release 1.1 938210a6…, release 3.0 49004fff…).
With one of releases 2.0 or 1.2 rebuilt, CI would take about 12 to 18 minutes more.
