release-1: the release run of release 1.0
=========================================

Release 1.0 is built from commit 8cfea14. After signoff-6 had built and signed off a clean checkout of that
commit, the release bars were run on the same build folder with::

    signoff run signoff/ivanhoe_tre.toml --release --out build/signoff/release

The run took 19 minutes. Its report marks the run as a release run, and the verdict was SIGNOFF PASS with 30
checks passed and nothing open. Every figure equals signoff-6's (setup +36.8 ps, hold +5.5 ps, 125.43 mW). The
own scripts were those of signoff-6 on the same build, and all of them passed. ``make views-checks`` was not
run on this build. It ran on route-5 in views-2, with views that the same scripts build.

The sign-off summary::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  crossings    7 of 7 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 146 s
    PASS  electrical   13 of 13 items passed, 146 s
    PASS  slack        42 of 42 items passed, 149 s
    PASS  corners      11 of 11 items passed, 150 s
    PASS  macros       11 of 11 items passed, 177 s
    PASS  lvs          7 of 7 items passed, 202 s
    PASS  exceptions   3 of 3 items passed, 514 s
    PASS  clocks       16 of 16 items passed, 514 s
    PASS  constrained  19 of 19 items passed, 515 s
    PASS  sdc          23 of 23 items passed, 515 s
    PASS  bench        16 of 16 items passed, 667 s
    PASS  coverage     3 of 3 items passed, 735 s
    PASS  drc          3 of 3 items passed, 793 s
    PASS  gatesim      24 of 24 items passed, 795 s
    PASS  routing      6 of 6 items passed, 819 s
    PASS  equiv        6 of 6 items passed, 833 s
    PASS  power        4 of 4 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 895 s
    PASS  rtl          7 of 7 items passed, 966 s
    PASS  ir           2 of 2 items passed, 987 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ivanhoe_tre: 30 passed; not applicable: frozen, antenna, levels, faults
