cts-1: stock clock tree, routed end to end
==========================================

The netlist of synthesis at 32 lanes was placed on the floorplan of the specification and taken through the
clock tree, global and detailed routing, filler cells, the final report and the GDS merge, to see routing
problems early. The tree was the stock one: the tree builder ran from both clock ports with no list of nets,
LVT buffers from BUFx4 to BUFx24, a skew limit of 40 ps, and clock wires estimated as M5
(``flow/clock_wires.tcl``), because the platform's own clock wire value of about 51 ohm/um is more than twice
that of M5. Timing repair after the tree ran in ``flow/post_cts.tcl`` on the constraints read again with the
tree built, at both corners, with a hold margin of 10 ps. The layout is in ``build/flow/ctsroute``, variant
``base``.

The tree builder gave ``clk_core`` 941 buffers for 14,601 sinks and left 11 gated nets of a few registers with no
buffer, which the post-tree hook buffered by name. It reported::

    [INFO CTS-0901]  Latency 313.2 - 340.4 ps, skew 27.2 ps, largest slew at a register 34.1 ps, wire 26467 um
    [WARNING CTS-0927] clk_core reaches a clock gate or divider 173.7 ps before its last register.

Hold repair added 6,064 buffers, mostly on scan inputs (SI) between neighbouring flip-flops of a chain, which
see the full skew of two leaves. Global routing ended with no overflow and detailed routing with 10 markers,
all on M4 where two SRAMs are stacked (``route-1``). No antenna violation was found, since the ASAP7
technology LEF has no antenna rules.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - final
   * - ``clk_core`` setup worst slack, SS / FF (ps)
     - -2.2 / 155.9 (at global route)
     - 11.9 / 170.6
   * - ``clk_core`` hold worst slack, SS / FF (ps)
     - 17.6 / 10.0 (at global route)
     - 17.6 / 0.1
   * - insertion / skew at SS (ps)
     - 378.3 / 43.2 (estimated)
     - 335.8 / 39.6
   * - insertion / skew at FF (ps)
     - 239.0 / 30.7 (estimated)
     - 207.3 / 27.1
   * - global route overflow
     - 0
     -
   * - router markers
     -
     - 10
   * - design area (um2), utilization
     - 19,765, 67%
     - 19,905, 67%

The final insertion and skew are those of ``scripts/clock_report.tcl`` on the final DEF, extracted afresh in
OpenROAD. On the router's own parasitics (``6_final.spef``) the same script reads 334.5 / 40.6 ps at SS and
205.7 / 27.4 ps at FF, within 2 ps of them.

The flow's own timing also showed a path from ``test_mode`` to ``scan_out[15]`` at -690 ps. It starts on a
``clk_core`` input delay, ends on a ``clk_cfg`` output delay of 814 ps and falls under the 709 ps bound of the
crossing, so it can never be met. OpenROAD finds no such path with the same constraints, and it did not appear
again after the next netlist. The run took 18 s for the tree, 9 s for global routing, 11 s for detailed routing
and 14 s for the final report and the GDS, at 1.8 GB at most, on 8 threads.
