eco-1: the release 1.1 ECO on the release 1.0 layout
=====================================================

The patched sources were synthesized (``make eco1-synth``, 56,416 cells) and the ECO script ran on the release
1.0 final database of a clean checkout of 8cfea14, the build that signoff-6 signed off
(``make eco1-layout``, eight threads, 51 s with the final report and the GDS merge). Its sign-off then ran on
the result with ``signoff run signoff/ivanhoe_tre_eco1.toml --record``. This was the trial run from which the
goals of the configuration were set. The final run is that of ``make signoff`` from a clean checkout
(signoff-7).

Trial runs of the script
------------------------

The first three runs of the script stopped before any change was written:

- No register matched ``u_front.u_capture.cap_dropped[n]``, because the database keeps the netlist's brackets
  escaped (``cap_dropped\[0\]$_DFF_P_``). The patterns now accept a backslash before a bracket.
- The start point of a cell that reaches only new cells was looked up for existing cells too. Only new cells are
  looked up now.
- The first layout gave new cells and new nets the same names (``eco1_drop_full``). The sign-off command's
  netlist reader refused the final netlist::

      ERROR: Cannot add cell `\eco1_drop_full' because a signal with the same name was already created

  Cells are now named by their gate (``eco1_drop_nor2``) and nets by their signal (``eco1_drop_full``).

A window of 2 um around each start point removed 931 fillers, and one of 1 um removed 344. The new cells moved
0.1 to 1.0 um from their start points, except ``eco1_id_nor4`` (6.9 um), whose start point lies among placed
logic cells with no free site.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - change
     - cells added
     - existing nets whose pins changed
     - new nets
   * - drop counter
     - 8 NOR4, 2 NAND4, NOR2, NAND2, AND2
     - the 32 ``QN`` nets of ``cap_dropped``, the front reset leaf's ``QN`` net (``_000393_``, driven 20 um
       from the gate), the gate's enable net (``_017613_``)
     - 13
   * - ``ID``
     - 4 NAND4, NOR4, NAND3, INV, AND2, OR2
     - the 16 ``QN`` nets of ``reg_addr``, those of ``reg_we`` and ``replica_pending``, the old D nets of
       ``answer_rdata[8]`` and ``[9]``
     - 9

That is 22 cells and 76 nets whose pins changed (54 existing and 22 new). The router moved the wires of three
more nets beside them (``_000346_``, ``_017266_`` and ``net1400``), so 79 nets changed their routing, which the
frozen check and a comparison of the two DEFs' net sections both give. No existing cell moved or changed master,
and the router ended with no violation. The goals were then set to 22 cells added, none removed, resized or
moved, and 85 nets routed again (the 76 plus three times the three neighbours).

Timing
------

The final report of the ECO layout equals that of release 1.0 to 0.1 ps in every group. The new logic's own
endpoints, timed with the layout's SPEF at each corner:

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.0 setup / hold, SS
     - ECO setup / hold, SS
     - release 1.0 setup / hold, FF
     - ECO setup / hold, FF
   * - drop gate ``ENA``
     - 260.2 / 156.2
     - 160.9 / 176.9
     - 473.1 / 81.9
     - 435.0 / 87.6
   * - ``answer_rdata[8]`` D
     - 140.2 / 116.5
     - 102.9 / 143.6
     - 392.3 / 49.3
     - 374.0 / 62.3
   * - ``answer_rdata[9]`` D
     - 122.9 / 111.9
     - 88.7 / 144.3
     - 388.4 / 47.5
     - 371.1 / 62.0

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route-5)
     - eco-1
   * - setup at SS, final report / sign-off
     - +37.1 / +36.8
     - +37.1 / +35.6
   * - hold at FF, final report / sign-off
     - +5.3 / +5.5
     - +5.3 / +5.5
   * - ``stall`` setup at SS / hold at FF
     - +173.3 / +10.1
     - +173.2 / +10.1
   * - ``broadcast`` setup at SS / hold at FF
     - +45.8 / +8.9
     - +45.9 / +8.9
   * - ``clk_core`` insertion / skew at SS
     - 327.6 / 31.8
     - 327.6 / 31.8
   * - ``clk_core`` insertion / skew at FF
     - 226.1 / 24.0
     - 226.1 / 24.0

Sign-off's worst setup path is the same in both (``res_ready`` to ``u_result_link.res_data[35]``), 1.2 ps
slower on the ECO layout.

Checks
------

- Sign-off of the trial, 18 minutes: SIGNOFF PASS with 30 checks. Frozen: ports, pins, pin order, outline,
  clock tree and placement unchanged, with ``cells_added=22 cells_removed=0 cells_resized=0 cells_moved=0
  nets_rerouted=79``. Goals 8 of 8, bench 16 of 16 (``window_cycles`` and ``burst_cycles`` 16,384), mutants 30
  of 30 and 18 of 20 with the survivors 109 and 110 of release 1.0, coverage 97.8% of lines and 97.9% of
  branches, IR drop 0.88% on VDD and 1.67% on VSS (estimates). The figures were recorded in
  ``runs/signoff.csv``.
- The ECO's final netlist against the patched RTL, in two jobs split at the folded netlist: equivalent, 23 s.
- The drop counter unit test: 211 checks pass, and on a copy of the counter that wraps it fails with 26 errors.
- Own checks on the ECO layout: the floorplan and scan check on the final DEF, the netlist checks of the
  patched synthesis, the four-state reset run on the patched RTL and on the ECO netlist, the Vt mix, the clock
  gates' test enables, the scan shift through 16 of 16 chains, the path groups and the clock report all pass.
  The views pass their 23 checks, and the ECO's LEF and pin order are byte for byte those of release 1.0.
- ``make eco1-views-checks`` failed at first. The hand-off constraints at SS, written in the router's session,
  named ``u_combiner.u_dft.root_i[13]`` as the reference pin of the ``clk_core`` budgets, and the constraints
  check, which reads the project's constraints in OpenROAD as sign-off does, took
  ``u_tracker.u_discriminator.accumulator[1]``. The two pins lie on either side of the mean arrival, 1.1 ps
  apart, and the two timers differ by under 0.01 ps at them::

      FAIL  216 port slacks differ by more than 1.0 ps:
      cap_tdata[0] max: 137.2 against 136.1 ps

  OpenROAD, given the same DEF and SPEF, takes ``accumulator[1]``, so the ECO's constraints are now written in
  OpenROAD. The check then passed with gaps of 0.00 ps at SS and FF, the model arcs within 0.64 ps at SS and
  0.29 ps at FF, and every spoiled view failed. Release 1.0's constraints are still written by the router,
  whose pin has the arrival of sign-off's within 0.01 ps.
- The flow gate reads the ECO router's last count of violations in place of the route stages, and fails on a
  log that counts 3 or none.

- The equivalence target on a faulty copy of the ECO netlist, in which the OR2 that sets ``ID`` bit 9 was
  made an AND2: the first job ended NOT-EQUIVALENT (exit 1) after 8 minutes, and the target failed.

Final run
---------

The final run is signoff-7, ``make signoff`` from a clean checkout of c5f71b9. Its ECO layout is byte for byte
that of this trial, so the cells and nets that changed are the same (22 cells added, 79 nets routed again, of
which 76 had pins that changed). Its sign-off of the release 1.1 configuration::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 195 s
    PASS  bench        16 of 16 items passed, 646 s
    PASS  gatesim      24 of 24 items passed, 780 s
    PASS  equiv        6 of 6 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ivanhoe_tre_eco1: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - trial (eco-1)
     - final (signoff-7)
   * - cells added
     - at most 22
     - 22
     - 22
   * - cells removed, resized, moved
     - none
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again
     - at most 85
     - 79
     - 79
