synth-6: worst paths at 709 ps
==============================

The RTL of this run is the latest one that was synthesized in full, at 32 lanes. The estimate after layout meets
709 ps with 15 ps to spare. The path report, which leaves every high-fanout net unbuffered, finds a worst slack
of -81.7 ps and a total of -16,724 ps. The paths below are the worst ten of that report, one for each pair of
register groups, and so the first to fail once placement has spread the lanes over the die. Levels count the
cells after the launching flip-flop, buffers and inverters included.

.. list-table::
   :header-rows: 1
   :widths: 4 8 6 36 36 10

   * - rank
     - slack (ps)
     - levels
     - start
     - end
     - unit
   * - 1
     - -81.7
     - 18
     - ``u_front.u_correlator.g_group[0].group_segment_start``
     - ``...g_group[0].g_lane[2].u_lane.acc_q[17]``
     - correlator, lane
   * - 2
     - -71.8
     - 15
     - ``u_combiner.u_dft.bin[1]``
     - ``u_combiner.u_dft.term_q[5][16]``
     - dft8
   * - 3
     - -63.5
     - 19
     - ``u_front.u_correlator.g_group[2].group_segment_start``
     - ``...g_group[2].g_lane[1].u_lane.acc_i[17]``
     - correlator, lane
   * - 4
     - -35.6
     - 14
     - ``u_front.u_replica_store.g_group[7].g_member[1].broadcast_stage4[3]``
     - ``u_front.u_correlator.g_group[7].g_lane[1].u_lane.product_ii[11]``
     - replica_store, lane
   * - 5
     - -31.8
     - 15
     - ``...g_group[2].g_member[1].broadcast_stage4[3]``
     - ``...g_group[2].g_lane[1].u_lane.product_qi[10]``
     - replica_store, lane
   * - 6
     - -30.9
     - 14
     - ``...g_group[6].g_member[0].broadcast_stage4[7]``
     - ``...g_group[6].g_lane[0].u_lane.product_qq[10]``
     - replica_store, lane
   * - 7
     - -30.7
     - 12
     - ``u_tracker.u_discriminator.op[2]``
     - ``u_tracker.u_discriminator.result[0][32]``
     - track_discriminator
   * - 8
     - -30.7
     - 12
     - ``u_tracker.u_discriminator.op[2]``
     - ``u_tracker.u_discriminator.accumulator[32]``
     - track_discriminator
   * - 9
     - -30.6
     - 14
     - ``...g_group[0].g_member[3].broadcast_stage4[7]``
     - ``...g_group[0].g_lane[3].u_lane.product_iq[9]``
     - replica_store, lane
   * - 10
     - -26.9
     - 18
     - ``u_front.u_lane_feed.u_main_derotator.lookup_i[2]``
     - ``u_front.u_lane_feed.u_main_derotator.product_is[16]``
     - derotator

The next ones are the shadow derotator's table lookups into its products (-26.0 to -20.3 ps, 14 to 15 levels)
and the DFT's bin select into ``term_i`` (-20.1 ps).

Four causes cover these paths. The segment-start register of a lane group drives the accumulator load of every
lane in the group, and its fanout tree sits in front of an 18-bit add (ranks 1 and 3). The last broadcast stage
drives the tap inputs of its lanes, and the tap is multiplied in the same cycle (ranks 4, 5, 6 and 9). The DFT's
bin register selects the twiddle of every term before the multiply (rank 2 and the path into ``term_i``), and
the discriminator's operation select does the same for its accumulator (ranks 7 and 8). The derotators multiply
a sample by the registered table value in one stage of up to 18 levels (rank 10 and the shadow derotator's
paths). A copy of each select register nearer its readers, and a second stage in the derotators' products, would
take these stages back under the budget of 15 LVT levels.

Nothing here is timed after placement yet, and hold is not timed at synthesis.
