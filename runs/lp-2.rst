lp-2: standard-cell power of release 1.2
========================================

The trial (lp-1) met the total but left the standard cells at 48.46 mW against the goal of 44 mW. The second
version of the build's patch adds two changes that the baseline's budget pointed to, and no register.

- The region gates of the stall tree also need ``rst || run_start || run_busy``. The correlator region is then
  clocked in reset, so that its registers take it, in the cycle of a run start, which the feed and the replica
  store sample, and while a run is in progress until its last partial has been delivered. The term goes into the
  existing gates' enable, so no gate stands behind another, and the gates stay at the taps (R32).
- The DFT's bin pipeline (terms to rounded output, with its tags) and the four stages of the magnitude square get
  one gate each, enabled while an item is in flight (``bin_active`` or a stage valid bit, and ``y_valid`` or a
  stage valid bit). The valid bits and the counters with a reset stay on the free clock.

Before layout, the RTL with these changes passed all 12 bench runs, and the latency check found the port traces
of 9 runs identical to release 1.1's (``make lp-latency``, backpressure included). Synthesis gave 56,616 cells and
15,635 registers, as the trial. The layout (``make lp-flow``, eight threads) came out of the flow's final report
at +49.4 ps of setup at SS and +3.2 ps of hold at FF, with no router marker. Sign-off's power, slack and clock
checks gave::

   figures: power_mw=75.293 internal_power_mw=40.634 switching_power_mw=13.504 leakage_power_mw=2.1548
   clock_power_mw=10.351 sequential_power_mw=21.135 combinational_power_mw=11.123 macro_power_mw=32.684
   setup_slack_func_SS_ns=0.049655 hold_slack_func_FF_ns=0.003275

.. list-table:: Power of the workload at TT, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - baseline (release 1.1)
     - lp-1 (memory gates)
     - lp-2
   * - memories, Liberty and stated
     - 77.67
     - 32.68
     - 32.68
   * - clock network
     - 11.75
     - 12.17
     - 10.35
   * - sequential cells
     - 25.27
     - 25.27
     - 21.14
   * - combinational cells
     - 10.75
     - 11.02
     - 11.12
   * - standard cells (goal at most 44)
     - 47.76
     - 48.46
     - 42.61
   * - total (goal at most 85)
     - 125.43
     - 81.14
     - 75.29

By unit (instances under each hierarchy, clock buffers apart), the lanes fell from 13.38 to 10.91 mW, the clock
buffers from 11.89 to 10.05, the DFT from 4.68 to 4.12, the replica store from 2.22 to 1.77, the feed from 2.11 to
1.71 and the magnitude square from 0.99 to 0.78 mW. The standard cells save 5.85 mW against the trial, within the
budget's 5 to 7 mW. The combinational part rose by 0.1 mW and was not worked on: downsizing on paths with positive
slack was left out, since both goals were met with 1.4 mW to spare on the cells.

Own checks on this layout, all passing: utilization 63.03% at the floorplan (stated 63.1%), SLVT 12.1%, 242
clock gates (79 from synthesis) with SE on ``scan_en``, insertion and skew 331.8 / 27.6 ps at SS and 229.2 /
18.8 ps at FF, path groups at SS ``stall`` +190.3 and ``broadcast`` +63.9 ps of setup, at FF +8.8 ps of hold on
both, scan shift through 16 of 16 chains, the four-state reset run on the RTL and the final netlist, and the
final netlist proved equal to the build's RTL (two jobs joined at the folded netlist).
