release-2: the release run of release 1.1
=========================================

Release 1.1 is built from commit c5f71b9. After signoff-7 had built and signed off a clean checkout of that
commit, the release bars were run on the same build folder with::

    signoff run signoff/ivanhoe_tre_eco1.toml --release --out build/signoff/release_eco1

The run took 15 minutes. Its report marks the run as a release run, and the verdict was SIGNOFF PASS with 31
checks passed and nothing open. Every figure equals signoff-7's (setup +35.6 ps, hold +5.5 ps, 125.43 mW, 22
cells added and 79 nets routed again). The own scripts were those of signoff-7 on the same build, and all of
them passed, ``eco1-views-checks`` among them.

The sign-off summary::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  crossings    7 of 7 items passed, 149 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  slack        42 of 42 items passed, 159 s
    PASS  corners      11 of 11 items passed, 163 s
    PASS  frozen       6 of 6 items passed, 186 s
    PASS  design       14 of 14 items passed, 192 s
    PASS  macros       11 of 11 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 261 s
    PASS  bench        16 of 16 items passed, 518 s
    PASS  coverage     3 of 3 items passed, 550 s
    PASS  exceptions   3 of 3 items passed, 601 s
    PASS  clocks       16 of 16 items passed, 602 s
    PASS  constrained  19 of 19 items passed, 602 s
    PASS  sdc          23 of 23 items passed, 602 s
    PASS  routing      6 of 6 items passed, 694 s
    PASS  power        4 of 4 items passed, 718 s
    PASS  drc          3 of 3 items passed, 761 s
    PASS  gatesim      24 of 24 items passed, 780 s
    PASS  equiv        6 of 6 items passed, 781 s
    PASS  ir           2 of 2 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  rtl          7 of 7 items passed, 910 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ivanhoe_tre_eco1: 31 passed; not applicable: antenna, levels, faults
