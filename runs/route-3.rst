route-3: the frozen netlist routed, and the clock insertion at SS
=================================================================

The netlist of the RTL freeze (synth-8: 56,307 cells, 15,635 registers) was taken from the frozen outline through
the whole flow (``make floorplan place cts route final``, 8 threads, about 3.5 minutes), with the SRAMs of each
column 0.288 um apart, the scan ports buffered and the M7 power pairs every 5.4 um. Detailed routing ended with no marker, and the router's own
timer read -20.0 ps of setup at SS on one path of the ``broadcast`` group::

    Startpoint: u_front.u_replica_store.g_group[6].g_member[2].broadcast_stage4[0]$_DFF_P_
    Endpoint: u_front.u_correlator.g_group[6].g_lane[2].u_lane.product_ii[10]$_DFF_P_
    Path Group: broadcast

Sign-off's extraction and timer read the same database at +23.8 ps of setup and +5.0 ps of hold over every mode
and corner (signoff-3), and the project's path-group script read +39.3 ps for ``broadcast`` and +173.7 ps for
``stall`` at SS on the router's SPEF of the run before the M7 pitch change.

The planned trunk and H-tree came out with 389.6 ps of insertion at SS, 9.6 ps over the limit, and 32.6 ps of
skew (387.3 and 34.8 ps before the M7 pitch change). The north-west tap tree, over and between the capture banks, is the late one (399.5 ps mean on the
placement estimate against 359.6 to 382.3 for the others), and the tap balancing raises the three early taps
towards it. Two of the tap points had fallen on SRAMs; moving them off the macros changed nothing, so the tap
place is not the cause. The same placement with the stock tree builder and with the H-tree unbalanced gave, before the M7 pitch change:

.. list-table:: ``clk_core`` insertion and skew from the project's clock script on the router's SPEF (ps)
   :header-rows: 1

   * - tree
     - SS insertion / skew
     - FF insertion / skew
   * - trunk and H-tree, taps balanced (kept, the plan's tree), after the M7 pitch change
     - 389.6 / 32.6
     - 248.0 / 25.2
   * - trunk and H-tree, taps not balanced
     - 382.3 / 52.9
     - 241.1 / 33.2
   * - stock tree builder
     - 331.6 / 55.6
     - 196.8 / 28.9

The H-tree is kept, because it holds the skew with margin on gated branches (finding R12), and the insertion
miss stays open in the pending list. The next step is the north-west tree itself: its gated nets are built
deepest first under a tap that stands in the channel between capture columns, and its depth, not the trunk,
sets the latency.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, area
     - 71,106, 11,354.3 um2
   * - hold buffers
     - 1,667
   * - wire length
     - 329,230 um
   * - router markers, antenna violations
     - 0, 0
   * - SLVT share of standard cells
     - 8.1%
