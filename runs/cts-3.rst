cts-3: the clock tree in SLVT, and the SRAM clocks balanced
============================================================

route-3 missed the specification's insertion limit by 9.6 ps at SS (389.6 ps against 380). The tree of that run
was read level by level on the router's SPEF at SS, with derates off, as the clock report measures it. Its
figures are the output arrival of each level's cells, the mean fan-out and the half-perimeter wire of the level.

.. list-table:: route-3 at SS, hand-built part of the tree
   :header-rows: 1

   * - stage
     - cells
     - output arrival (ps)
   * - trunk, three stations 65 um apart on M6 and M7
     - BUFx24, LVT
     - 38.1, 70.7, 104.3
   * - H-tree bars
     - BUFx16f, LVT
     - 148.1 to 149.3
   * - taps, after the tap balancing
     - BUFx16f, LVT
     - 178.0 (nw) to 211.5 (se)

Below the taps each tree had six or seven levels and took 177 to 210 ps. The north-west tree was the deepest: its
first level spread over 166.6 um (82.5 to 98.0 um in the others), and 34 ICGx1 gates stood at levels 3 to 6, each
with a tree of its own behind it. The tap balancing then delayed the other three taps by 15 to 34 ps to meet it,
so the whole clock inherited that depth. Every cell of the tree was LVT, and the platform's clock wire estimate (51 ohm/um) did not match the routed tree, which ran 11.4 mm of its 28.2 mm on M2
and M3 at the leaves and the rest on M4 to M7.

Fixes, all in the tree scripts:

- trunk, bars, taps, tap delay buffers, SRAM leaf buffers and the tree builder's buffers in SLVT,
- the 203 ICGx1 clock gates replaced by ICGx2 in SLVT ahead of the tree builder,
- the clock wire estimate set to the routed layer mix of route-3, 25.7 ohm/um and 0.170 fF/um,
- SRAMs whose gated tree came out more than 10 ps ahead of the mean register latency get BUFx4f delay buffers
  ahead of their leaf buffer, one per round (``flow/balance_srams.tcl``).

The trunk and H-tree nets keep their rule of double width and spacing and were already routed on M6 and M7
(288 and 235 um of their 534 um), so their layers were not changed.

With SLVT the trunk's last station came out at 92.3 ps and the bars at 130.3 to 131.2 ps, 12 and 18 ps earlier.
Variant ``ck1`` (the first three fixes) reached 325.9 ps of insertion at SS but 45.9 ps of skew, because two
combiner SRAMs behind gates of their own were clocked at 280 ps against a register mean of 311. Variant ``ck2``
added the SRAM balancing, which placed eight delay buffers on six SRAMs.

.. list-table:: ``clk_core`` insertion and skew per tap, ``scripts/clock_report.tcl`` on the router's SPEF (ps)
   :header-rows: 1

   * - tap
     - route-3 SS max / skew
     - ck2 SS max / skew
     - route-3 FF max / skew
     - ck2 FF max / skew
   * - ne
     - 385.1 / 27.6
     - 326.1 / 28.3
     - 243.5 / 20.6
     - 227.3 / 22.0
   * - nw
     - 388.9 / 25.4
     - 328.0 / 22.7
     - 248.0 / 24.6
     - 226.8 / 20.2
   * - se
     - 389.6 / 13.4
     - 315.4 / 9.7
     - 244.8 / 8.9
     - 217.8 / 7.7
   * - sw
     - 375.4 / 18.3
     - 318.6 / 8.6
     - 236.5 / 11.2
     - 219.6 / 7.6
   * - whole clock
     - 389.6 / 32.6
     - 328.0 / 30.2
     - 248.0 / 25.2
     - 227.3 / 22.0

Sign-off's timing and clock checks on the ck2 layout (``signoff run signoff/ivanhoe_tre.toml -D variant=ck2
--only slack,clocks,electrical``)::

    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        42 of 42 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 477 s
    figures: period_ns=0.709 setup_slack_ns=0.058107 hold_slack_ns=0.006455

Setup went from +23.8 to +58.1 ps and hold from +5.0 to +6.5 ps, and sign-off's own clock skew figure reads
30.0 ps. The repair needed fewer hold buffers, so the layout has 64,784 standard cells against 66,122, and the
SLVT share rose from 8.1% to 9.8%. The router's own timer read +42.3 ps of setup at SS and +7.2 ps of hold at FF
on the same layout.

Not checked on ck2: DRC, LVS, IR drop and the rest of sign-off, which run on the base layout built from the same
scripts.
