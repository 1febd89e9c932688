route-2: routed layout with the H-tree, and the ECO stage
=========================================================

The current netlist at 32 lanes was placed on the specification's floorplan and taken through the LVT H-tree of
``cts-2``, timing repair after the tree, global routing with repair, detailed routing on M1 to M7, filler cells,
the final report and the GDS merge (``make floorplan place cts route final`` with
``FLOW_WORK=build/flow/route``, variant ``base``). The ECO stage then ran on the routed database (``make eco``,
variant ``base-eco``), and once more with a setup margin of 20 ps (``ECO_SETUP_MARGIN=20``, variant
``base-eco20``).

Before repair the tree left setup 152 ps short at SS, on the lanes' accumulators, and repair after the tree and at
global route brought it to -27 ps. The extracted layout meets both checks at both corners. Hold repair added
6,185 buffers, most of them on scan inputs.

.. list-table:: Worst slack and total negative slack (ps)
   :header-rows: 1

   * - step
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - after the tree, before repair
     - -151.7 / -59,053
     - 128.8 / 0
     - -76.9 / -1,834
     - -51.8 / -4,216
   * - after repair
     - -50.5 / -3,823
     - 154.2 / 0
     - 23.9 / 0
     - 10.0 / 0
   * - global route
     - -27.0 / -2,101
     - 161.4 / 0
     - 29.5 / 0
     - 10.0 / 0
   * - final, extracted
     - 4.1 / 0
     - 171.0 / 0
     - 27.3 / 0
     - 5.4 / 0
   * - ECO with a 20 ps setup margin
     - 5.0 / 0
     - 170.6 / 0
     - 34.8 / 0
     - 11.3 / 0

.. list-table:: Layout
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (clock layers M4 to M7)
   * - router markers
     - 10 (``route-1``)
   * - antenna violations
     - 0, by the technology LEF, which has no antenna rules
   * - design area, utilization
     - 20,209 um2, 67%
   * - clock cells
     - 1,218 from the tree builder and 49 placed by hand, all LVT
   * - ``clk_core`` insertion / skew, SS and FF
     - 307.0 / 25.1 and 185.7 / 20.5 ps
   * - ``clk_cfg`` insertion / skew, SS and FF
     - 151.4 / 2.9 and 90.3 / 4.6 ps

The ECO stage reads each corner's parasitics from the final SPEF, repairs setup and hold where they miss, lets
only new and resized cells move in detailed placement, removes the wires of every net whose pins changed or moved
and of every net with a router marker, and routes them again from incremental global routes. With timing met it
only routed the seven marker nets again, which left the same markers. With a 20 ps margin it resized or added
3,059 cells and routed 5,679 nets again, which gained 0.9 ps of setup at SS and 6 ps of hold at FF, with no new
marker. The layout of ``base`` is kept as the final one.

The steps took 37 s for the tree, 15 s for global routing, 11 s for detailed routing, 8 s for fill and the final
report and 10 s for the GDS, at 2.0 GB at most on 8 threads. The ECO took 31 s, or 43 s with the margin.

Sign-off's slack and clock checks pass on this layout (``cts-2``). The rest of sign-off was not run, and the ten
router markers (``route-1``) remain.
