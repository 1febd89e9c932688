views-1: the hand-off views of route-3 and their checks
=======================================================

The hand-off views were built from the final layout of route-3 and checked with::

    make views views-checks VIEWS_THREADS=2 VIEWS_DIR=build/h3/views

The views took about 6 minutes and the checks about 14 on two threads, most of it in the six OpenROAD sessions of
flat timing. Every check passed, and every check failed as it must on a view with one fault. Paths below are
given relative to the views folder.

Views against the layout
------------------------

``scripts/check_views.py`` compares the LEF with the final DEF and the GDS pin by pin and shape by shape, the LEF's
pins with the committed pin order, the LEF's obstructions with the layers that the DEF routes on and with the
extent of the GDS shapes on each layer, and looks for any shape on V7, M8, V8, M9 or V9 in all three. It also
checks the ports of the netlist and the models, and that the constraints source no file and reference their
budgets to register clock pins of the netlist::

    PASS  LEF pin shapes equal the final DEF's, layer by layer, for each of 225 pins
    PASS  LEF signal pins on the edge, at the place and on the layer of doc/ivanhoe_tre.pins
    PASS  LEF obstructs every layer that the final DEF routes on (M1 M2 M3 M4 M5 M6 M7)
    PASS  final DEF has no wire, via or pin on V7 M8 V8 M9 V9 Pad
    PASS  GDS has no shape on V7 M8 V8 M9 V9 Pad
    PASS  GDS pin shapes equal the LEF pin shapes on every layer
    PASS  GDS labels name the LEF pin that they stand on (225 labels)
    PASS  LEF obstructions and pins cover the GDS shapes on each of M1 M2 M3 M4 M5 M6 M7
    PASS  SDC sources no file and references port budgets to 2 register clock pins of the netlist (...)
    PASS  pin order equals doc/ivanhoe_tre.pins
    22 passed, 0 failed

``make views-check-bad`` writes three faulty copies under ``bad/``, the untouched views linked, and
runs the check on each. Each run ended with exit status 1::

    moved_pin: pin cap_tdata[0] moved by 0.864 um along its edge in the LEF
    FAIL  LEF pin shapes equal the final DEF's, layer by layer, for each of 225 pins, other shapes cap_tdata[0]
    FAIL  LEF signal pins on the edge, at the place and on the layer of doc/ivanhoe_tre.pins, not so cap_tdata[0]
    FAIL  GDS pin shapes equal the LEF pin shapes on every layer, not on M5
    FAIL  GDS labels name the LEF pin that they stand on (225 labels), not so cap_tdata[0]
    gds_m8: a 10 um square on M8 (80/0) in the GDS's top cell
    FAIL  GDS has no shape on V7 M8 V8 M9 V9 Pad, found M8
    lef_m8: an obstruction on M8 in the LEF
    FAIL  LEF has no pin or obstruction on V7 M8 V8 M9 V9 Pad, found M8

Timing models against flat timing
---------------------------------

``make views-timing-check`` times the hand-off netlist with the hand-off SPEF in OpenROAD, one corner a session,
with the project's constraints of ``func``. Every port delay is set to 0 against its clock, the clock ports have
no driver and an ideal edge, the tree is propagated, and the data inputs are given transitions of 0 and 80 ps.
For each input the worst path end gives the setup margin (arrival less the capture clock's latency plus the
library setup time) and the hold margin, and for each output the latest and earliest arrival. The model is read
at the same transitions and at the pin capacitance plus the 4 fF load. The tolerance is 3 ps.

The setup and hold arcs matched the derated flat figures. The clock-to-output and clock-tree arcs matched the flat
figures only with the derates taken off (``res_valid`` at SS: model 539.7 ps, flat 539.7 ps without derates and
566.6 ps with them), so the models leave these arcs to the top's own derate, and the check compares them that
way. The largest gaps by port and check, over both transitions, both edges and every bit of a bus, were:

.. list-table:: Largest gap, model less flat timing (ps)
   :header-rows: 1

   * - ports
     - check
     - SS
     - FF
   * - ``cap_tvalid``, ``cap_tlast``, ``cap_tdata``
     - setup, hold
     - 0.07
     - 0.10
   * - ``res_ready``
     - setup, hold
     - 0.19
     - 0.12
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - setup, hold
     - 0.08
     - 0.04
   * - ``scan_in``
     - setup, hold
     - 0.08
     - 0.02
   * - ``res_valid``, ``res_last``, ``res_data``
     - clock-to-output min, max
     - 0.50
     - 0.38
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - clock-to-output min, max
     - 0.56
     - 0.27
   * - ``clk_core``, ``clk_cfg``
     - clock tree min, max
     - 0.05
     - 0.02
   * - all
     - arcs compared
     - 1,152
     - 1,152

A few figures, rising edge at a transition of 0 ps:

.. list-table:: Model and flat figures (ps)
   :header-rows: 1

   * - port, check
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - ``cap_tvalid`` setup
     - -108.8
     - -108.8
     - -103.7
     - -103.7
   * - ``cap_tvalid`` hold
     - 199.7
     - 199.7
     - 156.1
     - 156.1
   * - ``res_valid`` clock-to-output max, 4 fF
     - 539.7
     - 539.7
     - 320.2
     - 320.3
   * - ``clk_core`` clock tree min / max
     - 323.4 / 373.7
     - 323.4 / 373.7
     - 208.1 / 240.7
     - 208.1 / 240.7

With the first value of the ``cap_tvalid`` setup table at SS raised by 10 ps, the same check failed::

    cap_tvalid       setup                rise     0 ps    -98.8   -108.8   10.0  FAIL
    FAIL  SS: 1152 arcs compared, 1 over 3 ps, largest gap 10.00 ps, 0 missing

Hand-off constraints
--------------------

``ivanhoe_tre.sdc`` is written by the router from the final DEF and the SPEF at SS and FF, after the
project's constraints are read in ``func`` on the built tree. The driving cell is written with the name of the SS
library, which is taken out so that the file also reads with the FF libraries. The budgets of ``clk_core`` name
``u_combiner.u_peak.pending_score[15]$_DFF_P_/CLK`` and those of ``clk_cfg`` name
``u_cfg_port.cfg_rdata[26]$_DFF_P_/CLK``.

``make views-sdc-check`` reads the file alone in a fresh OpenROAD session with the netlist and the SPEF (and the
cells' LEF, without which OpenROAD does not link), and compares every port's worst setup and hold slack with a
session that reads the project's constraints through the sign-off installation's budget script::

    PASS  ivanhoe_tre.sdc reads without a warning at SS
    PASS  388 port slacks at SS equal the project constraints' within 1 ps (largest gap 0.23 ps, res_data[43] max)
    PASS  ivanhoe_tre.sdc reads without a warning at FF
    PASS  388 port slacks at FF equal the project constraints' within 1 ps (largest gap 0.81 ps, cap_tdata[6] min)

The worst port slacks were 21.3 ps of setup (``res_ready``) and 36.5 ps of hold (``cfg_wdata[5]``) at SS, and
160.3 and 9.5 ps at FF. The reference pin is chosen over both corners here and at one corner in the project's
session, so small gaps remain. With every ``-reference_pin`` taken out of a copy, 386 of the 388 slacks at SS
moved by more than 1 ps and the check failed (``cap_tdata[0]`` setup 498.9 against 103.3 ps).

Not checked
-----------

- The arcs of ``rst_core_n`` and ``rst_cfg_n``, which the constraints bound by a maximum delay without a port
  delay. Timed by hand against ``clk_core`` at SS, the ``rst_core_n`` arcs lay 3.4 to 3.8 ps above the flat figures
  that the same formula gives, so it would fail the 3 ps tolerance; it is no synchronous requirement.
- The models' pulse-width and minimum-period arcs, and the transitions and pin capacitances of the models.
- Mode ``shift``, for which no model and no hand-off constraints are written.
- The SRAMs' layout, which is empty in the GDS, and DRC and LVS of the views themselves.
- The models at clock transitions other than 0 ps, and at loads other than 4 fF.
