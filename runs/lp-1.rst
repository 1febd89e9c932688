lp-1: the power baseline of release 1.1 and the trial with gated memory clocks
===============================================================================

Baseline
--------

The power check of sign-off ran on release 1.1's build (``signoff run signoff/ivanhoe_tre_eco1.toml --only
power``, the ECO layout of commit 0acbd59), with the workload at TT and 709 ps (712 ps in the testbench, 91,270 ns,
128,188 ``clk_core`` edges)::

   figures: power_mw=125.43 internal_power_mw=89.747 switching_power_mw=14.574 leakage_power_mw=2.1067
   clock_power_mw=11.746 sequential_power_mw=25.268 combinational_power_mw=10.747 macro_power_mw=77.666

The standard cells take 125.43 - 77.666 = 47.76 mW, so the goal of 44 mW needs 3.8 mW from them. The budget by
clock gate comes from the report by instance and the final netlist (``scripts/power_by_gate.py``, which sums
each gate's tree cells and sinks and stops when a netlist cell has no power figure)::

         mW  tree mW  sinks sinks mW  gate
      4.065    0.116     13    3.943  u_front.u_stall_tree.g_region_gate[9].u_region_gate.u_icg_nw
      2.516    0.594    780    1.918  u_front.u_stall_tree.g_region_gate[2].u_region_gate.u_icg
      ...
      1.559    0.388    471    1.166  u_front.u_stall_tree.g_region_gate[0].u_region_gate.u_icg
      1.085    0.244    400    0.838  u_combiner.u_dft.u_collect_gate.u_icg
      4.213 mW in the tap trees of ungated sinks
      3.447   1316  u_combiner.u_dft
      0.983    456  u_combiner.u_magnitude

The region gates carry 23.4 mW of standard cells (7,091 sinks, the replica store's SRAM left out). An RTL run of
the workload with a counter bound into the top found the region clocked in every cycle but the engine busy
(``run_busy``, the replica store's access) in only 91,012 of 128,188 cycles (71.0%). The region's registers hold
data that no later cycle reads while no run is in progress, so stopping the region gates then saves up to 29% of
23.4 mW, about 6.8 mW, less whatever toggles with the data. The DFT and magnitude pipelines hold 1,772 registers
on the free clock (4.4 mW), and the partial banks are read in 70% of cycles, so gating them by the items in
flight saves up to about 1.3 mW. Both together were estimated at 5 to 7 mW before layout, against 3.8 mW
needed and about 0.3 mW for the new gates.

The same counter gave each memory's access duty: capture banks 2.2%, replica store 71.2%, partial banks 70.3%
each, score banks 50.5% and 25.3%.

Trial: memory gates alone
-------------------------

The first version of the build's patch put one clock gate in each SRAM wrapper, enabled by ``ce``, and gave the
replica store a gate of its own on the free clock, enabled by its access and by the region's run enable. It was
synthesized (56,637 cells) and laid out with release 1.0's settings (``make lp-flow``, 3 min 12 s to GDS), and
sign-off's power, slack and clock checks ran on it::

   figures: power_mw=81.143 clock_power_mw=12.17 sequential_power_mw=25.274 combinational_power_mw=11.021
   macro_power_mw=32.679 setup_slack_func_SS_ns=0.035485 hold_slack_ns=0.006461 clock_skew_ns=0.028209

The report by instance shows every memory at its duty, so the power check takes each clock pin's activity from
the workload (R33):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - macro
     - baseline mW
     - trial mW
   * - each capture bank
     - 3.91
     - 0.213 to 0.215
   * - replica store
     - 3.91
     - 2.83
   * - partial banks
     - 3.91 and 3.91
     - 2.80 and 2.79
   * - score banks
     - 3.91 and 3.91
     - 2.04 and 1.09

The memories' Liberty power fell from 58.67 to 13.68 mW, and the total from 125.43 to 81.14 mW, which meets the
goal of 85 mW. The standard cells rose from 47.76 to 48.46 mW (clock network +0.42, combinational +0.27), since
the 15 new gates and their leaf buffers sit on branches that run in every cycle. The saving rests on the abstract
memory model, which charges every clock edge as an access. A compiled memory whose model separates access from
idle-clock power would show a smaller one.
