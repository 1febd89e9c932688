compact-1: release 3.0's floorplan, without spare cells
=======================================================

The first layout of release 3.0 placed release 1.2's netlist in the new outline (198.234 x 132.030 um) with the
arrangement of the specification's section Release 3.0 compact derivative, before the spare cells existed. The
region areas came first, from release 1.2's placement (``make compact-region-areas``, first table of that
section): the lanes need about 5,700 to 6,000 um2 at a density of 0.72 to 0.75, more than the 3,600 um2 that
release 1.0's arrangement would leave east of the replica store.

Two versions of the macro script were tried at placement only. In the first, the replica store stood 14 um in
from the west edge, under the first capture column, and the floorplan check found its north side 3.55 um below
bank 1 and its west side 13.99 um from the edge, both gaps that hold short rows without taps. The second puts the
replica store against the west and south edges under the west channel, and moves the clock and reset pins east
of it (11.5 and 14.5 um from the corner). Its floorplan check passes with 74.38% utilization at the floorplan.

At the first placement (timing-driven, estimated wires) the timer put the ``broadcast`` group at +50.9 ps of
setup at SS and the placer's worst slack at +16.9 ps. The picture by region showed the lanes filling the south
band and the west channel, the feed in the capture channels, the combiner over its banks and in the north of the
east strip, and the tracking strip in the south-east. The flow, at 6 threads, then ended without a router marker
at +38.5 ps of setup and +6.0 ps of hold, in about four minutes.

The sign-off command's run on this layout (``build/signoff/compact_v1``) passed every check of timing, power,
IR drop, layout, bench, coverage and mutants::

   figures: die_area_um2=26173 core_area_um2=25464 cell_area_um2=11185 power_mw=75.123 cell_power_mw=42.394
   setup_slack_ns=0.038368 hold_slack_ns=0.005971 clock_latency_ns=0.3076 clock_skew_ns=0.0281 ir_drop_pct=1.633

It failed in four checks that did not concern the layout. The release 1.0 layout that ``frozen`` compares
against was not built yet, the committed pin order file was release 1.0's (release 3.0 now has
``doc/ivanhoe_tre_compact.pins``, whose edges and order equal release 1.0's), no figures were recorded, and the
slot-count checker, then in the testbench's file list, failed the design check's ``bench/inside`` rule.

.. list-table:: Release 1.2 against compact-1 (sign-off figures)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (signoff-11)
     - compact-1
   * - die area
     - 30,821 um2
     - 26,173 um2
   * - utilization at the floorplan
     - 63.03%
     - 74.38%
   * - setup at SS, hold at FF
     - +49.7 ps, +3.3 ps
     - +38.4 ps, +6.0 ps
   * - total and standard-cell power
     - 75.29 and 42.61 mW
     - 75.12 and 42.39 mW
   * - clk_core insertion and skew (sign-off)
     - 331.8 and 27.6 ps (SS)
     - 307.6 and 28.1 ps
   * - worst IR drop
     - 1.30% (VSS)
     - 1.63%
