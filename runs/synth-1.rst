synth-1: first full synthesis and the lane count
================================================

The first RTL that elaborated in full was synthesized at the top's default of 32 lanes, with the constraints of
mode func at 709 ps. The statement of work sizes the block at about 82,000 cells for 32 lanes and about 50,000
for 12, and lets ``LANES`` move between 12 and 32 in steps of 4 to reach the size. The same RTL was therefore
also synthesized at 12 and 24 lanes to find the cost of one lane.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - logic cells without buffers
     - area (um2)
     - estimated slack (ps)
   * - 12
     - 39,738
     - 10,851
     - 39,705
     - 14,881.7
     - +20
   * - 24
     - 50,422
     - 13,142
     - 50,275
     - 16,433.1
     - +25
   * - 32
     - 55,753
     - 14,543
     - 55,593
     - 17,275.7
     - +18

Cell counts include the fifteen SRAMs, and the logic count leaves out buffers and tie cells but keeps the
flip-flops and clock gates. Of the 55,738 standard cells at 32 lanes, 46.5% are LVT and 53.5% RVT, and no SLVT
cell was allowed. The estimated critical path at 32 lanes ran from the segment-start register of a lane group
(``u_front.u_correlator.g_group[0].group_segment_start``) to an accumulator of one of its lanes
(``g_lane[2].u_lane.acc_q[17]``).

A lane costs 890 cells between 12 and 24 lanes and 666 cells between 24 and 32, and a least-squares line through
the three points gives 30,300 cells plus 808 for each lane. Reaching 82,000 cells would take
(82,000 - 30,300) / 808 = 64 lanes, twice the largest lane count allowed, and even at 890 cells a lane it would
take 32 + (82,000 - 55,753) / 890 = 61. At 32 lanes the design stays 26,000 cells below the estimate, and
because no logic is added to reach a size, ``LANES`` stays at 32.

The RTL was still being written when this run was made. Later runs at 32 lanes (synth-2 and synth-4 to synth-6)
came to between 56,615 and 57,173 cells. Scan flops, the clock tree and repair buffers come on top of these
figures.
