timer-1: the final timing of the layout flow against sign-off on route-3
========================================================================

On the final database of route-3 the flow's final report read -20.0 ps of setup at SS, where sign-off read
+23.8 ps (signoff-3). The failing path is not the ``broadcast`` path that route-3 names, which the flow read at
+76.1 ps and sign-off at +80.9 ps. It starts at ``scan_en`` and ends on the scan enable of the ``clk_cfg``
answer synchronizer, under the 709 ps bound of the clock crossings::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_cfg_port.u_answer_sync.stage1$_DFF_P_
    Path Group: path delay
                                141.8000  546.2315 v input external delay
                                709.0000  709.0000   max_delay
                                -49.0423  659.9577   library setup time
                                           -19.9859   slack (VIOLATED)

All 96 failing ends of the flow's report (TNS -1457.9 ps) start at ``scan_en``. The flow reads the constraints
without a mode, so ``scan_en`` is a free input with a fifth of the core period as its budget, while mode
``func`` holds it at 0 and mode ``shift`` at 1. Sign-off therefore never times a path from it.

The rest of the gap was found by changing one thing at a time on the same database, with the flow's timer.
The constraints of ``func`` (case analysis on ``scan_en`` and ``test_mode``, port budgets measured on the final
tree) moved the worst setup slack at SS from -20.0 to +1.3 ps, on a path of ``u_combiner.u_dft``. There the
router's timer counts two inputs of a gate that carry one signal as switching together, which adds about 33 ps
on that path. It finds them to be one signal only once ``scan_en`` is held. Sign-off's timer takes inputs one by
one, and without this term the flow read +21.4 ps. Sign-off's extraction then gave +24.5 ps. The remaining 0.7 ps
comes from the port budgets, which the flow refers to one register for both corners where sign-off picks one
for each corner.

The flow's own extraction, with the same rules file, reads 10.6 % more capacitance than sign-off's OpenRCX run
(52.9 against 47.8 pF in total, a median of 14 % more per net, with more of it grounded and less coupled) and
2 % less resistance. It makes data nets slower and the upper clock trunks faster. On the named ``broadcast``
path at SS the launch clock arrives at 388.8 against 391.4 ps, the data takes 579.1 against 574.0 ps and the
capture clock 328.9 against 330.9 ps, which with 0.3 ps of CRPR is the whole difference of 4.8 ps. On the ``stall`` path into
``u_front.u_lane_feed.u_main_word_gate`` the difference is 9.8 ps. Both timers derate cells and nets by 5 % and
the SRAM arcs by 10 % (a read takes 0.218 ns by the table and 239.8 ps in both). Clock uncertainty, CRPR and the
library checks agree to 0.3 ps. Both read one SPEF for every corner, as ASAP7 has a single set of extraction
rules.

The final report now extracts the final DEF again with OpenRCX in openroad, with the platform's via resistance,
and writes that SPEF as ``6_final.spef`` (the router's file stays beside it as ``6_final_router.spef``). It then
sets mode ``func``, reads the committed constraints again with the tree built, reads the SPEF again for both
corners and repeats the stage metrics, so that the flow gate judges the same view as sign-off. The switching of
joint inputs is turned off for this report by the router's hook under ``tools/``. The summary lists every clock
and path group at both corners and keeps the flow's own view in two lines labelled ``flow``. The path-group
script extracts the routed layout in the same way unless it is given a SPEF, and reads the SPEF again after the
constraints. The final report takes about 40 s instead of 6 s, most of it in the extraction.

.. list-table:: Worst slack on route-3, setup / hold (ps)
   :header-rows: 1

   * - corner, group
     - flow before
     - flow after
     - path-group script before
     - path-group script after
     - sign-off
   * - SS, all groups
     - -20.0 / 22.2
     - 24.5 / 21.9
     - n/a
     - n/a
     - 23.8 / 21.9
   * - SS, ``clk_core``
     - 17.4 / 22.2
     - 24.5 / 21.9
     - n/a
     - n/a
     - 23.8 / 21.9
   * - SS, ``broadcast``
     - 31.2 / 31.3
     - 36.4 / 30.6
     - 31.6 / 31.3
     - 36.4 / 30.5
     - 36.4 / 30.5
   * - SS, ``stall``
     - 121.1 / 35.2
     - 162.7 / 32.6
     - 152.9 / 35.2
     - 162.7 / 32.6
     - 162.7 / 32.6
   * - FF, all groups
     - 158.5 / 9.4
     - 161.6 / 5.9
     - n/a
     - n/a
     - 161.1 / 5.0
   * - FF, ``clk_core``
     - 158.5 / 9.4
     - 161.6 / 5.9
     - n/a
     - n/a
     - 161.1 / 5.0
   * - FF, ``broadcast``
     - 288.4 / 10.5
     - 336.8 / 10.1
     - 336.0 / 10.4
     - 336.9 / 10.1
     - 336.9 / 10.1
   * - FF, ``stall``
     - 303.1 / 14.7
     - 397.3 / 13.3
     - 391.7 / 14.7
     - 398.0 / 13.3
     - 398.0 / 13.3

"Before" is the flow's report as route-3 wrote it and the path-group script on the router's SPEF. The flow's
``stall`` and ``broadcast`` setup figures before were set by ``scan_en`` as well. The last hold difference, 0.9 ps
at FF on an SRAM data pin, lies in the delay of the buffer that drives the SRAM clock pin, which the two timers
calculate differently. The flow read hold 4.4 ps better than sign-off there with its own extraction, which the
hold margin of 10 ps covered.

The new final report was run as the stock final-report step on a copy of route-3's filled database, not by a
new run of the flow. Its SPEF matched sign-off's byte for byte apart from the date. Without the hook for joint
inputs the same report reads +6.4 ps at SS in ``clk_core``. Mode ``shift`` is left to sign-off, which read
+212.2 ps of setup there.
