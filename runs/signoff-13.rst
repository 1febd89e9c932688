signoff-13: release 3.0's development build
===========================================

The sign-off command's whole run of ``signoff/ivanhoe_tre_compact.toml`` on compact-2's development build (``make
compact-flow``, six threads, final DEF md5 of this run recorded in the run table), with the record option, gave
SIGNOFF PASS with 30 checks passed, nothing open and 17 figures written to ``runs/signoff.csv``::

   figures: bench_window_cycles=16384 bench_burst_cycles=16384 bench_cycles=66095 synth_cells=57413
   die_area_um2=26173 core_area_um2=25464 cell_area_um2=11348 wire_length_um=3.3948e+05 power_mw=75.959
   period_ns=0.709 setup_slack_ns=0.057268 hold_slack_ns=0.007089
   SIGNOFF PASS ivanhoe_tre_compact: 30 passed; not applicable: antenna, levels, faults, record

``synth_cells`` counts the netlist that the layout starts from, spare cells included (598 of them), because the
register-by-register proof needs the spare flops on both sides.

.. list-table:: Release 1.2 (signoff-11) against release 3.0 (signoff-13)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 3.0
   * - die area
     - 30,821 um2
     - 26,173 um2
   * - setup at SS, hold at FF
     - +49.7 ps, +3.3 ps
     - +57.3 ps, +7.1 ps
   * - total power, standard cells, memories (TT, workload)
     - 75.29, 42.61, 32.68 mW
     - 75.96, 43.23, 32.73 mW
   * - clock network power
     - 10.35 mW
     - 10.88 mW
   * - IR drop VDD, VSS
     - 0.70%, 1.30%
     - 1.49%, 1.57%
   * - coverage, lines and branches
     - 97.8%, 97.9%
     - 97.8%, 97.9%
   * - mutants, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20

The standard cells draw 0.62 mW more than release 1.2's, most of it in the clock network (0.53 mW): the spare
flops and gates are clocked in every cycle, and the tree is rebuilt for the new floorplan. The worst ``VDD`` point
lies at an SRAM clock leaf buffer near the north edge (163.40, 130.95 um), where the top of each ``VDD`` strap is
fed from one end under the modem's M8 straps, and the worst ``VSS`` point at a trunk buffer on the south edge
(128.79, 1.62 um). Power and IR drop rest on the SRAMs' abstract views and are estimates. The control survivors are
release 1.2's four (90, 100, 109 and 110).
