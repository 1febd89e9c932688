route-4 and route-5: layout of the reset fix, without and with a setup margin in repair
=======================================================================================

The netlist of synth-9 (the reset fix of reset-1) was laid out with the base settings of signoff-4 (route-4),
then again from the placement with a setup margin in repair (route-5). Both ran with
``make floorplan place check-floorplan cts route final`` on eight threads.

route-4
-------

The final report read +4.3 ps of setup at SS, where signoff-4 had +58.2 ps on synth-8. The worst paths start at
``res_ready``, whose 320 ps budget is referenced to a register clock pin of the ``se`` tap, and end on the result
link's output registers, which the ``ne`` tap clocks about 50 ps earlier once OCV is applied::

    Startpoint: res_ready (input port clocked by clk_core)
    Endpoint: u_result_link.res_last$_DFFE_PP_
        326.4  clock network delay at the reference pin (se tap)
        646.4  input external delay
        ...    INVx2 driving 10, BUFx5 driving 27, OA22, AND4, AOI21, AO21
        940.3  after hold5883 (BUFx4, 39.2 ps) at the D pin
        945.9  data required time (ne tap, 275.0 ps)
          5.6  slack (MET)

A hold buffer placed at the D pin of ``res_last`` serves a short path from ``res_ready`` but lies on the long
one too. The paths were the same in signoff-4, so the loss is layout variance. Repair had stopped at zero slack in
the flow's own view (+16.4 ps at SS), and routing and sign-off's extraction took the rest.

route-5
-------

Repair after the clock tree and at global route now aims 30 ps above zero (``SETUP_SLACK_MARGIN``). The clock
tree is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (synth-8)
     - route-4
     - route-5
   * - setup at SS, flow's own view
     - +42.3
     - +16.4
     - +40.1
   * - setup at SS, final report (sign-off's view)
     - +58.2
     - +4.3
     - +37.1
   * - hold at FF, final report
     - +6.4
     - +8.3
     - +5.3
   * - ``broadcast`` setup at SS / hold at FF
     - +70.0 / +10.3
     - +48.0 / +10.2
     - +45.8 / +8.9
   * - ``stall`` setup at SS / hold at FF
     - +183.5 / +11.3
     - +203.4 / +15.0
     - +173.3 / +10.1
   * - ``clk_core`` insertion and skew at SS
     - 329.2 / 30.4
     - 327.5 / 32.2
     - 327.6 / 31.8
   * - ``clk_core`` insertion and skew at FF
     - 228.5 / 22.4
     - 225.8 / 23.9
     - 226.1 / 24.0
   * - design area after global route (um2)
     - 19,995
     - 19,961
     - 19,936
   * - SLVT share
     - 9.8 %
     - not measured
     - 8.9 % of 64,727 cells

Slacks are in ps. Detailed routing ended with no router marker and no antenna violation in both runs. Global
routing left 6 gcell edges over their adjusted capacity, all with free tracks.

The own checks on route-5 all passed: floorplan, Vt mix, flow gate, final-netlist equivalence, clock gates, scan
shift through 16 chains, path groups and clock report.

Per tap at SS (ps, from ``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - tap
     - sinks
     - insertion min / mean / max
     - skew
   * - ne
     - 4,743
     - 295.9 / 305.3 / 316.0
     - 20.2
   * - nw
     - 3,034
     - 309.9 / 319.1 / 327.6
     - 17.7
   * - se
     - 3,034
     - 304.6 / 312.5 / 317.1
     - 12.5
   * - sw
     - 4,743
     - 306.6 / 313.8 / 318.9
     - 12.3
