trial-1: release 1.1's netlist at 651 ps through the clock tree
================================================================

Release 1.1's synthesized netlist (``build/eco1/synth/ivanhoe_tre.v``, synthesized at 709 ps, 56,416 cells) was
laid out with the grade's constraints (``constraints/ivanhoe_tre_fast.sdc``, ``clk_core`` at 651 ps) and release
1.0's scripts and settings: floorplan, macros, pins, power grid, scan, the trunk and H-tree with the per-tap clock
gate copies, propagated clocks, 5% OCV, the uncertainties, and repair with its 30 ps setup margin
(``make fast-trial``, eight threads, 2 min 54 s to GDS). The record judges the trial after the clock tree and its
repair, where the clocks are propagated and the parasitics are still the placement estimate, because an ideal
clock at placement hides a stage that fails only by its share of skew and clock derate.

Failing paths after the tree
----------------------------

The flow's own report after repair gave -16.0 ps of setup at SS (TNS -1,282.5 ps) and +4.3 ps of hold at FF.
``make fast-trial-causes`` reads the tree's DEF again with sign-off's constraints of func, one corner (SS) and
every flavour, and sorts each endpoint under +30 ps (the repair margin) by cause: a port on the path, an SRAM
launching it, more than 13 levels (the stage budget of the specification's release 2.0 section), a net of more
than 16 loads, wires over a quarter of the delay, or else slow cells within all three. Levels count every cell
after the launching flip-flop, buffers and inverters included::

   267 endpoints in build/fast/causes/trial_cts.txt
   group        cause              endpoints  worst ps
   clk_core     port budget               91     -24.0
   broadcast    structural depth          17      -7.8
   clk_core     structural depth         131      -2.8
   clk_core     cell speed                18      13.9
   broadcast    cell speed                 9      15.7
   clk_core     fan-out                    1      24.5

87 endpoints failed outright, worst -24.0 ps:

.. list-table::
   :header-rows: 1

   * - cause
     - group
     - failing
     - worst (ps)
     - paths
   * - port budget
     - ``clk_core``
     - 84
     - -24.0
     - ``res_ready`` into the result link: 64 ``res_data`` registers, 15 store-entry clock-gate enables, the
       output-stage gate enable, ``stored``, ``beats`` and ``res_last``; 4 to 5 logic levels (8 to 9 with
       buffers) behind the 320 ps budget, nets of up to 16 loads, 200 ps of cells and 30 ps of wire
   * - structural depth
     - ``broadcast``
     - 1
     - -7.8
     - ``broadcast_stage4`` into a lane's ``product_ii``: 13 levels, 529 ps of cells
   * - structural depth
     - ``clk_core``
     - 2
     - -2.8
     - the shadow derotator's ``cosine_magnitude`` into ``high_ic`` (13 levels, 485 ps of cells) and a lane's
       ``chain`` into ``product_ii`` (13 levels, 526 ps)

No path under +30 ps was set by wire, and none started at an SRAM. The capture-buffer read through the ten-way
bank mux, which the plan named as a risk, did not appear among the 267 endpoints. The ``stall`` group had none
either. Deep stages fill the list below +30 ps: 131 endpoints of 13 to 19 levels with 434 to 526 ps of cells,
105 of them in the lanes' product and term stages, so the 13-level budget holds there only with SLVT on part of
the cone.

Routed
------

The trial was routed to GDS with the same scripts. The repair after global routing closed the tree's misses,
and the final report, on parasitics extracted as sign-off extracts them, gave:

::

   final slow setup WS     1.9 TNS        0.0  hold WS    24.4 TNS       0.0
   final fast setup WS   125.3 TNS        0.0  hold WS     4.5 TNS       0.0
   final slow broadcast     setup WS    13.1  hold WS    26.6
   final slow stall         setup WS   124.2  hold WS    45.2

The worst path was still ``res_ready`` into ``res_data[35]``. The worst internal paths were a lane's product
(+6.4 ps, 13 levels) and the peak search's compare into ``pending_beats`` (+6.7 ps, 17 levels). SLVT was 14.5% of
the standard cells, and the router ended with no violation. ``clk_core`` had 330.8 ps of insertion and 41.4 ps of
skew at SS, and 225.6 and 26.5 ps at FF (``scripts/clock_report.tcl`` on the final DEF and SPEF), within the
limits of 380 and 60 ps.

Decision
--------

The trial nearly closes at 651 ps without a change, but with no margin, and the failing paths at the tree have
two causes: the port budget of ``res_ready`` in front of the result link's select logic, and 13-level lane and
derotator stages synthesized for 709 ps. The grade is therefore synthesized at its own period, so that the deep
cones get faster structures, and the result link takes ``res_ready`` as its last select (fast-1 and fast-2).
Neither the floorplan nor the tree gave a cause: no path was wire-bound, and the tree met its limits.
