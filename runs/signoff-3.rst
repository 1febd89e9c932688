signoff-3: SIGNOFF PASS from the sign-off command
=================================================

The third whole run of the sign-off command (``signoff run signoff/ivanhoe_tre.toml -j 10 --record``, 22
minutes) read the routed database of route-3 with the 5.4 um M7 pitch, the allowed capture bits, the scan-port
budget of ``func`` and the testbench's test-mode check with ``scan_en`` low. It passed every check::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 156 points of power.sources; VSS at the 120 points of power.sources
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 76 of 48182 compare points rest on 20000 random cycles
    SIGNOFF PASS ivanhoe_tre: 29 passed; not applicable: frozen, antenna, levels, faults, record

The block is still not signed off, because the project's own clock script reads 389.6 ps of ``clk_core``
insertion at SS against 380 ps (route-3), and the pending list holds that miss.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - setup slack, worst mode and corner
     - 21.8 ps
     - 23.8 ps (SS, func)
   * - hold slack, worst mode and corner
     - 2.0 ps
     - 5.0 ps (FF)
   * - static IR drop, worst rail
     - 11.62% (81.3 mV, VSS at the replica bank)
     - 1.49% (10.5 mV)
   * - mean clk_core arrival at SS, skew
     - not read
     - 369.1 ps, 31.5 ps
   * - power on the workload
     - not read
     - 125.8 mW, 77.7 mW of it in the SRAMs as the limits assume
   * - utilization after routing
     - not read
     - 67.0%

signoff-2, the run before, failed four checks: ``structure`` on the eight capture bits that the interface
ignores (now listed under ``[[allow]]``), ``sdc`` on the scan ports' ``func`` delay, which no limits entry gave
(now a project entry of a fifth of the period), ``gatesim`` on the final netlist in the test-mode part of
``reset_cfg``, where the testbench raised ``scan_en`` and every flop shifted (the testbench now keeps it low), and
``ir`` at 11.62% on the replica bank's VSS, over which no M7 VSS strap passed at the 10.8 um pitch (now 5.4 um).
