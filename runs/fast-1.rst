fast-1 to fast-3: the grade synthesized at 651 ps, then the result link restructured
=====================================================================================

Both runs take the grade's sources (release 1.1's with the grade's patch, ``make fast-sources``), synthesize them
with the grade's constraints (``make fast-synth``, four threads) and lay them out with the grade's settings, which
are release 1.0's (``make fast-flow``, eight threads, 2 min 45 s to GDS). The tree's figures below come from
``scripts/path_causes.tcl`` on the tree's DEF, as in trial-1, and the routed ones from the flow's final report.

fast-1: synthesis at the grade's period
---------------------------------------

The first run had no RTL change. Synthesis at 651 ps gave 59,126 cells against 56,416 at 709 ps (+4.8%), and
the deep cones of trial-1 came out faster. After the tree, 49 endpoints failed, 38 of them ``res_ready`` paths::

   49 endpoints in build/fast/runs/f1cts.txt
   group        cause              endpoints  worst ps
   clk_core     port budget               38     -16.0
   clk_core     structural depth           8     -14.9
   broadcast    cell speed                 1      -5.6
   clk_core     fan-out                    1      -3.9
   clk_core     cell speed                 1      -1.5

Routed, the repair closed the derotator and lane stages, and every endpoint under +30 ps was a ``res_ready`` path
into the result link (75 endpoints, worst +8.3 ps on ``res_data[45]`` with 6 logic levels behind the port). The
flow's final report gave +11.2 ps of setup at SS and +4.7 ps of hold at FF.

::

   75 endpoints in build/fast/runs/f1fin.txt
   group        cause              endpoints  worst ps
   clk_core     port budget               75       8.3

Cause
-----

In release 1.1's result link, ``res_ready`` forms the take, which frees the output stage, which forms the bypass,
which selects the data into the output stage and decides whether the store is written or read. Each register
behind the port therefore waits for ``res_ready`` through three or four levels of the select logic, and its
fan-out tree comes on top, all within the 320 ps that the port budget leaves of 651 ps.

Fix
---

The grade's patch computes, for every register that ``res_ready`` reaches, its next value for a beat that leaves
and for a beat that stays, from registers alone, and ``res_ready`` selects between the two in front of the
register: ``beats``, ``stored``, both store indexes, the store-entry and output-stage clock-gate enables,
``res_valid`` and ``res_last``. fast-2 left ``res_ready`` out of the output stage's data select (bypass or
store), because an output stage that loads is always free; fast-3 puts it back as the last select. No register
is added or removed, so the ports keep every cycle of release 1.1: the latency check found the traces of nine
bench runs identical on both versions (``make fast-latency``).

fast-2: with the result link restructured
-----------------------------------------

Synthesis gave 59,010 cells. After the tree one endpoint failed, a store-entry gate enable (-2.7 ps); routed,
the flow's final report gave:

::

   final slow setup WS    32.8 TNS        0.0  hold WS    28.2 TNS       0.0
   final fast setup WS   148.9 TNS        0.0  hold WS     7.5 TNS       0.0
   final slow broadcast     setup WS    71.0  hold WS    31.8
   final slow stall         setup WS   135.2  hold WS    33.7

and only two endpoints under +30 ps remained at SS, both ``res_ready`` into ``stored`` (``make fast-causes``,
worst +23.9 ps with three logic levels). No SRAM path came within 80 ps.

Two faults of this version showed after it was laid out. The output stage's data select had been left without
``res_ready`` (a pushed beat into an empty store), which is right in every cycle in which the gated stage loads
but gives the stage register another input in the cycles in which it holds. The proof of the grade's netlist
against release 1.1's RTL then found no relation for those 64 registers, and after 2,322 s it ended without an
answer (exit 2). The timing models also stated the hold of ``res_ready`` 7.7 ps (SS) and 3.7 ps (FF) above flat
timing, over the views check's 3 ps tolerance.

fast-3: every register behind res_ready exact
---------------------------------------------

The data select now takes ``res_ready`` last too, between the beat for a leaving and for a staying output beat,
so every register behind the port has release 1.1's next-state function exactly. The result link alone was
first proved equal to release 1.1's in under a second, and the grade's synthesized netlist (58,833 cells) then
proved equal to release 1.1's RTL in about a minute (``make fast-equiv-release11``, with the stages of the
grade's synthesis as hints). The latency check again found nine identical pairs of traces. After the tree no
endpoint failed at SS, and routed:

::

   final slow setup WS    30.8 TNS        0.0  hold WS    30.3 TNS       0.0
   final fast setup WS   139.6 TNS        0.0  hold WS     5.7 TNS       0.0
   final slow broadcast     setup WS    45.8  hold WS    30.8
   final slow stall         setup WS   142.2  hold WS    33.6

No endpoint is under +30 ps in ``make fast-causes``, whose worst is a ``res_ready`` path at +36.6 ps, and the
views check passes (largest gaps 0.65 ps at SS and 0.28 ps at FF). The flow's own report after the tree reads
-62.1 ps, because its session leaves ``scan_en`` free, so that shift paths are repaired too, and holds both
corners; sign-off's constraints of func find no failing endpoint there.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-1
     - fast-1
     - fast-2
     - fast-3
   * - synthesized cells
     - 56,416
     - 59,126
     - 59,010
     - 58,833
   * - failing endpoints after the tree (SS)
     - 87, worst -24.0
     - 49, worst -16.0
     - 1, worst -2.7
     - none
   * - routed setup at SS (flow's final report)
     - +1.9
     - +11.2
     - +32.8
     - +30.8
   * - routed hold at FF
     - +4.5
     - +4.7
     - +7.5
     - +5.7
   * - ``broadcast`` setup at SS
     - +13.1
     - +51.7
     - +71.0
     - +45.8
   * - ``stall`` setup at SS
     - +124.2
     - +181.2
     - +135.2
     - +142.2

fast-3 is the grade's layout, and its sign-off is signoff-8. The floorplan, the macros and the tree stayed
release 1.0's, because no path under +30 ps was set by wire or placement and the tree met its limits (322.2 ps
of insertion and 31.1 ps of skew at SS, ``make fast-clock-report``). SLVT is 11.7% of the standard cells, so the
deep lane cones got the SLVT that repair gave them by slack, and no cone needed a share of its own.
