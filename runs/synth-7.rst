synth-7: shorter register-to-register paths
===========================================

The RTL of this run removes the causes of the worst paths of ``synth-6``. It was synthesized at 32 lanes with
the constraints and flavours of ``synth-6``. The comparison below is against the committed RTL before these
changes, synthesized the same way. That baseline already has the LVT clock-gate wrapper, and its path report
finds a worst slack of -124.3 ps where ``synth-6`` found -81.7 ps. Levels count the cells after the launching
flip-flop, buffers and inverters included.

Causes and fixes
----------------

Most of the paths had one cause. A single register selected or cleared a wide datapath and its fanout tree sat
in front of an add or a mux. The bank-mux select drove one decoded net of 122 pins:

::

   138.9618   339.4868 ^    122    91.4817   270.2044  _080852_/A -> Y (INVx4_ASAP7_75t_L) _036836_

Each such register now has copies taken in the same cycle, so that no copy drives more than a slice of its
datapath and no timing changes:

- The capture buffer's bank select has one copy per byte of the word, with 12 pins on each decoded select.
- The segment start passes a group copy and then five copies in every lane, one per half of each accumulator and
  one for the drain stage. The lane feed makes it one region cycle earlier for the extra stage.
- The DFT keeps the twiddle index of every term, stepped by the segment number with the bin, and one copy of the
  odd-bin select for each of the unit and root sums.
- The discriminator takes its first-product flag a step ahead of the accumulate, one copy per 14 bits.
- Each half of the sine table reads its own copy of the index.

Two paths had too much logic for one stage. The last broadcast stage now carries each tap as two radix-4 digits
(one, two and negate per digit), one copy for each of the four products, so a lane's product is two selected rows
and one add. The broadcast is still four stages from the replica SRAM's read to the product registers. The
derotators multiply in two steps, over bits 8:5 and 4:0 of the table magnitude, and so are one stage longer. To
keep the read schedule and the chain timing, the alignment takes sample 0 of a word straight from the bank-mux
register at region edge *r* + 3, and the word buffers loaded at that edge keep samples 1 to 3 only. Every sample
enters the chain in the same pass cycle as before, and the lead from read to chain stays 9 region cycles.

Selects beyond the last entry now read as zero, for the bank mux over ten banks and for the result store over
fifteen entries. The legal selects read as before.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - path
     - before (ps, levels)
     - after (ps, levels)
     - after, start and end
   * - segment start to accumulators
     - -55.2, 17
     - -4.3, 17
     - ``lane_segment_start[0]`` to ``acc_i[17]``
   * - DFT bin to terms
     - -11.6, 16
     - +30.8, 13
     - ``index_q[0][1]`` to ``term_q[0][16]``
   * - last broadcast stage to products
     - -87.9, 16
     - -14.5, 14
     - ``broadcast_stage4[12]`` to ``product_qq[10]``
   * - discriminator op to accumulator
     - -84.2, 15
     - +54.2, 14
     - ``first_copy[0]`` to ``accumulator[39]``
   * - derotator lookup to products
     - -20.8, 15
     - -15.0, 15
     - ``cosine_magnitude[4]`` to ``low_qc[12]``
   * - derotator partial products to products
     - 
     - +11.8, 20
     - ``low_is[5]`` to ``product_is[17]``
   * - derotator phase to table magnitudes
     - -0.1, 14
     - -18.3, 10
     - ``falling_index[3]`` to ``sine_magnitude[0]``
   * - bank select to bank mux
     - +210.2, 5
     - +251.0, 6
     - ``select_bank[2][3]`` to ``read_data[18]``
   * - sequencer to result stage
     - -124.3, 9
     - +74.7, 10
     - ``state[1]`` to ``res_data[2]``

.. list-table::
   :header-rows: 1

   * - figure
     - synth-6
     - before
     - after
   * - worst slack (ps)
     - -81.7
     - -124.3
     - -18.8
   * - total negative slack (ps)
     - -16,724.0
     - -10,967.2
     - -448.4
   * - estimated slack after layout (ps)
     - +15
     - +13
     - +12
   * - cells
     - 56,992
     - 57,339
     - 56,307
   * - registers
     - 14,682
     - 14,682
     - 15,635
   * - area (um2)
     - 17,404.8
     - 17,445.5
     - 17,614.4

The registers grow by 953: 512 in the last broadcast stage (24 bits a lane instead of 8), 206 in the
derotators' partial products and 32 in their table-index copies less 32 in the word buffers, 161 for the
segment start, 43 in the DFT, 28 bank selects and 3 in the discriminator. The DFT's index registers hide from
synthesis that an even segment never uses its P.i + P.q and P.q - P.i inputs, so the pick states it, and the
hold registers of those inputs are still removed. Standard-cell area grows by 168.9 um2
(1.9%). The outline was derived from an earlier netlist, so the fixed core will be filled slightly beyond the
63% it was sized for.

The sequencer's path into the result stage, the worst of the baseline, was not changed and is no longer among
the worst. The worst path now runs from the discriminator's step counter into its product (-18.8 ps, 20
levels). The other negative paths lie between -19 and -10 ps. They are adders that synthesis built as ripple
chains where its estimate saw enough time (the table lookup, the derotators' partial products, the lane
products, the slot and base splits and the tracking loop), and none of them has a select or a fanout tree in
front.

Every unit testbench passes bit exact with the RTL of this run, the front at 12, 20 and 32 lanes. The replica
broadcast depth check passes on the netlist. Equivalence of the netlist with the RTL was not run, and the new
netlist has not been placed.
