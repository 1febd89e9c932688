place-1: first placement at 709 ps
===================================

The first full netlist (synth-6 RTL before the timing fixes, 56,615 cells with the fifteen SRAMs and 14,669
registers) was taken through the floorplan, scan swap, global placement, scan stitching into sixteen chains,
repair and detailed placement, with the slow and fast corners, 5% derates and ideal clocks. Floorplan and
placement together took 35 s of wall time at 4 threads and at most 1.14 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst functional setup slack
     - -23.6 ps
   * - next functional misses
     - -6.1, -2.3 and -0.9 ps
   * - path group ``broadcast``
     - +62 ps
   * - path group ``stall``
     - +186 ps
   * - ``clk_cfg``
     - +1,710 ps
   * - cells after repair
     - 64,367
   * - utilization after placement
     - 64.1%
   * - placer overflow at the end
     - 0.099
   * - slew, capacitance and fanout
     - no violations

The worst functional path ends at ``u_front.u_capture_buffer.read_data[30]``: the registered bank select fans out
to the 64 bits of the ten-way mux through a chain of nine buffers. The fix is in the RTL, one copy of the select
per slice of the data (synth-7). Two further misses, at ``scan_out[15]`` (-605.1 ps) and at
``u_result_link.res_last`` (-83.6 ps), start at ``test_mode``, which the flow's constraints leave free with an
input delay, so the layout sees shift-only paths against functional budgets. They are not functional paths, and
sign-off times them with ``test_mode`` held by case analysis.

A trial placement region that kept the lane registers in the east half, as the plan draws the lane array, gave
982,000 um of wire against 283,000, a TNS of -140 ns and a routing estimate of 2.4 times the target, so it was
dropped. The placer now spreads the lanes over the south half, below the capture and combiner banks, which the
layout picture shows. The floorplan check passed with 111 checks on the floorplan and 144 on the placed design.
