ci-1: CI with release 3.0 beside release 1.0
============================================

``.ci/run`` ran in a clean clone of 60c5997 with ``CI=true`` and an empty HOME, on the otherwise idle machine
except for the last 15 minutes, when a sign-off run of release 3.0 used cores 8 to 14 after the compact chain had
ended. It passed in 36 min 44 s. Releases 2.0 and 1.2 were not rebuilt, since their inputs equal those of
e9d7329, where signoff-12 rebuilt both byte for byte::

   release 2.0 not rebuilt: its 184 inputs equal those of e9d7329
   release 1.2 not rebuilt: its 184 inputs equal those of e9d7329
   as recorded: exit 0, its 184 inputs equal those of 60c5997
   a changed source: exit 1, 1 of its 184 inputs differ from those of 60c5997
   a missing configuration: exit 1, 1 of its 184 inputs differ from those of 60c5997
   a corrupt list: exit 2, ... the list of release 1.2 is not what --record 1.2 60c5997 gives now, so record it again

.. list-table:: Time of each step (build/ci/times.txt)
   :header-rows: 1
   :widths: 40 20 20

   * - step
     - cores
     - seconds
   * - release-inputs, ci-inputs-bad, eco1-sources
     - 0-7
     - 8
   * - ci-function (sign-off's lock, design, bench, coverage and mutants)
     - 0-7
     - 721
   * - ci-compact (the whole chain of release 3.0)
     - 8-14
     - 722
   * - check-netlist, reset-sim
     - 0-7
     - 16
   * - ci-flow
     - 0-7
     - 146
   * - ci-early
     - 0-7
     - 92
   * - check-placed
     - 0-7
     - 6
   * - ci-layout (path groups, flow gate, sign-off's layout checks)
     - 0-7
     - 526
   * - ci-equiv
     - 0-7
     - 112
   * - ci-eco1
     - 0-7
     - 577
   * - make ci
     - 0-7, 8-14
     - 2,204

The release 1.0 chain sets the time: its sign-off function run (12 min) and its layout step (9 min) take more than
half of it, and release 3.0's chain ends after 12 min. The final DEFs built in CI equal the development builds
byte for byte: release 1.0 f2cb0e42…, release 1.1 938210a6…, release 3.0 49004fff…. CI stays under 40 minutes
but misses the aim of 30. The next saving would come from splitting the release 1.0 chain's function checks
(coverage and mutants) from its layout steps, which was not done.
