route-1: router markers at stacked SRAMs
========================================

Every routed run on the specification's floorplan, with either tree, ended detailed routing with the same ten
markers, all on M4 at the seam of two stacked SRAMs (y = 99.17 to 99.26 um)::

    Violations left: 8 Metal Spacing on M4, 1 Lef58SpacingEndOfLine on M4, 1 Short on M4.
    [WARNING DRT-9934] 6 pins can be entered only through a routing blockage or too near one (first: u_combiner.u_score.u_bank0.u_macro/rd_out[0]).
    [WARNING DRT-9916] 7 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on M4); check_drc lists them.

The router's checker lists 17 markers on the same layout, the ten above and seven between the abutting banks
themselves. The pin ``rd_out[0]`` of both SRAM views lies 48 nm above the outline (0.048 to 0.072 um), and each
bank has an M1 to M4 obstruction over its whole outline. Where an upper bank abuts a lower one, any M4 metal on
that pin stands 48 nm from the lower bank's obstruction, which the spacing rules of the wide obstruction do not
allow. Seven stacked pairs give the seven nets of the markers.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - attempt
     - markers
     - note
   * - floorplan of the specification, stacked banks abutting
     - 10
     - every run of ``cts-1``, ``cts-2`` and ``route-2``
   * - vias kept inside pins on M4 and M5
     - 10
     - 16 vias stand out of their pins
   * - ECO, wires of the seven nets removed and routed again
     - 10
     - ``route-2``
   * - stacked banks 0.288 um apart (six M4 tracks)
     - 0
     - ``build/flow/ctsroute2``, timing met at SS and FF

The gap removes every marker and every warning above. It takes no row away, since rows already stop 1.08 um
short of every macro. It was not kept, because the specification's floorplan places stacked
banks abutting or at least 14 um apart, and the project's floorplan check fails it on each of the 14 facing
sides::

    FAIL  u_front.u_capture_buffer.g_bank\[7\].u_sram.u_macro north side, gap 0.288 um (abutting or 14 um or more)

The layout therefore keeps ten router markers until the floorplan rule allows a stacking gap of at least 0.288 um
(``flow/macros.tcl``, where the lower bank of each column and of each combiner pair would move down by it).
