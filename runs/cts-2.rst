cts-2: trunk and H-tree against the stock tree
==============================================

The plan's tree is built by ``flow/clock_tree.tcl`` ahead of the tree builder. It finds every register and SRAM
clock pin behind ``clk_core``, gates passed through, and takes their median in x and in y as the centre, so that
the four quadrants carry similar loads. Each SRAM clock pin gets its own BUFx4f leaf buffer 1.5 um outside the
pin edge. Clock gates whose registers lie in more than one quadrant are copied, one copy for each further
quadrant, from the deepest gate upwards, so that no gated net spans two taps. A trunk of BUFx24 cells runs east
from the clock pin along the first row, a buffer every 80 um at most, to below the centre. Two BUFx16f bars level
with the centre drive four BUFx16f taps at the mean offset of the quadrants' sinks. Trunk and bar nets carry a
rule of double width and spacing and are held with ``set_dont_touch``. The tree builder then runs once for each
depth of gates, deepest first, with those gated nets listed by name, and last on the four tap nets and
``clk_cfg``. After the tree, ``flow/balance_taps.tcl`` puts a BUFx16f ahead of any tap whose sinks arrive more
than 15 ps before those of the latest tap, estimated with clock wires as M5.

The tree was developed on the netlist and floorplan of ``cts-1`` (``build/flow/ctsroute``, variant ``htree``) and
then run on the current netlist (``build/flow/route``), with the stock tree on the same placement as variant
``stock``. Figures are from ``scripts/clock_report.tcl``, at the tree on the placement estimate and on the final
DEF extracted afresh. Where a final DEF was not kept, the router's own SPEF stands in (marked), which read within
2 ps of the extraction on the four layouts where both were measured.

.. list-table:: ``clk_core`` insertion / skew (ps)
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - tree
     - at the tree, SS
     - final, SS
     - final, FF
     - setup / hold worst slack at SS
   * - cts-1 netlist, stock
     - 378.3 / 43.2
     - 335.8 / 39.6
     - 207.3 / 27.1
     - 11.9 / 17.6
   * - H1: centroid, one builder pass
     - 574.6 / 278.5
     - not routed
     - not routed
     -
   * - H2: median centre, gated nets first
     - 424.7 / 117.9
     - not routed
     - not routed
     -
   * - H3: gated nets deepest first
     - 396.9 / 52.6
     - 307.7 / 46.5
     - 185.9 / 32.0
     - 28.4 / 25.1
   * - current netlist, stock
     - 375.0 / 41.3
     - 335.4 / 48.0
     - 199.9 / 25.2
     - 17.6 / 20.5
   * - H3, taps not balanced
     - 394.5 / 77.0
     - 315.7 / **67.6** (SPEF)
     - 192.9 / 43.5 (SPEF)
     - 15.0 / 25.6
   * - H3, taps balanced, SLVT
     -
     - 315.9 / 48.7
     - 193.3 / 36.8
     - 23.1 / 25.8
   * - H3, taps balanced, LVT (kept)
     - **389.8** / 32.6
     - 307.0 / 25.1
     - 185.7 / 20.5
     - 4.1 / 27.3

H1 failed because each gated net got a tree of its own behind a gate that sat at a leaf of its tap's tree, so
a register behind a gate arrived up to 280 ps after one on the tap. Listing the gated nets in an earlier pass
lets the builder balance each tap tree against the trees that already stand behind its gates (H2), and taking
nested gates deepest first closes the rest (H3). The taps then differ only by their loads. On the current
netlist the south-east tap came out 30 ps early, which the tap balancing mends with one buffer::

    balance taps: round 1, means ne 363.1, nw 369.4, se 337.5, sw 368.0
    balance taps: round 2, means ne 363.1, nw 369.4, se 357.3, sw 368.0

The builder's later passes resized the gated trees that stood, 854 cells of them to SLVT. Those trees are now
held with ``set_dont_touch`` after each pass, so that every clock cell stays LVT. The taps then came out within
10 ps with no balancing buffer, and the skew fell to half. The LVT tree costs setup slack at SS (4.1 against 9.9 ps
for the SLVT tree on the same clock layers).

The H-tree is kept. Against the stock tree on the same placement it has 28 ps less insertion and 23 ps less skew at
SS, and both meet 380 and 60 ps at SS and FF. Its insertion on the placement estimate, 389.8 ps at SS, is over
380 ps. That estimate prices every clock wire as M5 of single width, while the trunk and bars are routed on M6 and
M7 at double width (clock_trunk_2: 99 um of M6 and 45 um of M7). The tap trees take six to seven levels of the
tree builder, not the three of the budget, and still arrive at 307 ps.

Sign-off, run on the kept layout for slack and clocks alone, passed both: setup slack 34 ps, hold slack 3.8 ps,
clock skew 25.9 ps, mean clock arrival 286.9 ps at SS and clock-pin slew 28.2 ps.

The script at first timed the extraction straight after ``extract_parasitics`` and read insertion 20 to 90 ps
short, with a skew up to 80 ps that depended on the tree. It now writes the extraction to a SPEF and reads it
back, and then gives the figures of sign-off's own SPEF exactly (307.0 / 25.1 ps at SS on the kept layout).

The trunk and H-tree nets routed on M6 and M7 with clock layers M4 to M7. Clock layers of M5 to M7 or M6 to M7
left one to four gcell edges over capacity where the gated trees' roots gather east of the combiner banks.

The tree step took 37 s and 2.0 GB on 8 threads, against 20 s and 1.7 GB for the stock tree. Not checked here:
the copied clock gates against the equivalence check and sign-off's structure checks.
