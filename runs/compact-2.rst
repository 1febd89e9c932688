compact-2: spare cells and sign-off of release 3.0
==================================================

The spare cells (59 clusters, four spare clock gates after the tree) were added to compact-1's floorplan, and
the layout was signed off in four development runs of the sign-off command. Each run found one cause, which was
fixed in the flow before the next. The flow itself stayed clean throughout: no router marker, setup between
+38 and +57 ps and hold between +5 and +7.5 ps in the final report.

1. rst_cfg_n without its port buffer (``electrical``, ``port_buffers``). The timing-driven placer rebuffered the
   port net after the flow's port buffers were in, and hung the two reset-synchronizer flops straight on the
   pin. Every data input whose net now reaches anything but a buffer gets one again after detailed placement
   (``flow/port_buffers.tcl``), held from repair, which otherwise took it out again as a buffer that only adds
   delay. Eighteen inputs get one, most of them scan inputs.
2. 28 nets without parasitics (``parasitics``). The first names of those buffers and nets carried the port's
   bracket (``scan_in[0]_buffered``), which the parasitics file read as a bus bit. Names without brackets
   cured it.
3. Spare flops unclocked (``constrained``, 116 scan inputs behind spare flops in func and in shift) and their
   next states undecided (``equiv``, 116 of 15,766 registers). With the gate's functional enable tied low, the
   timer stops the clock at the gate in both modes. The register-by-register proof found no partner for the spare
   flops in the synthesized netlist. The reference of that proof is now the netlist that the layout starts from,
   with the spares in, written before the scan swap (``2_1_spares.v``). The clock was first kept by taking the
   tied enable as unknown, which left the four gates' enables themselves unconstrained. With the enable on
   ``scan_en`` the enable had no arrival in func either, because case analysis holds the port. The spare gates
   now have their functional enable tied high, each by a tie cell of its own, and the sign-off command times them
   as clocked endpoints whose D is constant. The flow's timer passes no edge through an enable held at 1, so the
   flow and the project's own timing scripts take the tied enables as unknown.

The layout that these changes give is release 3.0's development build. The own checks on it all passed
(``make compact-check-floorplan compact-check-final compact-check-spares-bad compact-vt-mix compact-clock-gates
compact-clock-report compact-path-groups compact-final-equiv compact-scan-sim compact-memory-clocks-netlist
compact-reset-sim``)::

   PASS  4 spare clock gates with ENA tied high, SE on scan_en and the clock from clk_core
   PASS  farthest point of the standard-cell area 15.45 um from a spare cluster, at most 16.00 um
   PASS  spare cells 83.0 um2, 0.74% of the other standard cells (11264.7 um2), under 1%
   PASS  590 spare cells of the reference placement, each in place with its cell
   PASS  utilization 74.69% of cells and macros at the floorplan, stated 74.4%, at most 75%
   PASS  clk_core SS insertion 319.3 ps, limit 380
   PASS  clk_core SS skew 25.3 ps, limit 60
   PASS  clk_core FF insertion 219.4 ps, limit 380
   PASS  clk_core FF skew 18.8 ps, limit 60
   stall     setup worst slack   184.88 ps (SS)     hold 11.78 ps (FF)
   broadcast setup worst slack    71.71 ps (SS)     hold  9.57 ps (FF)
   PASS: SLVT is 11.4% of the standard cells, within 32%

The scan shift simulation passed on all 16 chains (15,749 flops with the spares), the four-state reset run on
the RTL and the netlist, the final netlist's two equivalence jobs, and the memory-clock checker on the final
netlist with the counts of release 1.2's (0 mismatches on 15 memories, no replica pulse at 1,103 frozen edges).
Not checked here: the spare cells under a real metal ECO, which no run has made.
