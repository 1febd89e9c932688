Design review
=============

The plan was reviewed against the statement of work before design started, by reviewers who had no part in it,
and again after a second reading of the plan and the requirements. Each row gives the failing case, its
severity, the fix now in the specification or the reason for none, and the test or run that covers it. Bench
runs are named as in the testbench (``+test=NAME``). Flow runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The replica SRAM on the free clock reads the next address at the suppressed edge, so broadcast stage 1
       sees taps 8, 8, 10, 10, 11 instead of 8, 8, 9, 10, 11 and every collided pass mismatches.
     - high
     - The replica SRAM is clocked from the correlator region's gated clock and holds its output across the
       frozen edge.
     - bench ``collisions``, with collisions on every tap phase including the first and last tap
   * - R2
     - The drain chain freezes but the partial-bank writer does not, so the last drain stage is written twice
       and the rest of the segment moves by one address.
     - high
     - The drain chain carries a valid bit, and nothing is written in the frozen cycle.
     - bench ``collisions``, with collisions while segments drain
   * - R3
     - With a read-modify-write latency of 2, pass (g, b) writes sums 254 and 255 to the score bank that pass
       (g, b + 1) starts to read. That costs 384 cycles per four-burst acquisition, and the per-burst figure
       becomes 16,512.
     - high
     - A bypass register file holds the last sums of each pass, as many as the latency, and the next pass reads
       them from it. The final burst streams into the peak search and writes nothing.
     - bench ``workload``, bit exact, with ``burst_cycles`` at most 16,384
   * - R4
     - A pass needs 287 derotated samples (255 main, 32 shadow from the next burst), and one rotation path gives
       256, so a window takes 18,368 cycles.
     - medium
     - Two derotation paths, main and shadow, each one sample per cycle with its own NCO phase and sine table.
     - bench ``workload`` (``window_cycles`` at most 16,384) and the first synthesis cell count
   * - R5
     - A captured (127, 127) rotated by 45 degrees gives 179.6, which rounds to 180 and wraps to -76.
     - medium
     - Both derotation paths saturate to 8 bits after rounding. The segment bound of 65,536 then fits 18 bits.
     - bench ``fullscale``, full-scale samples at 45, 135, 225 and 315 degrees
   * - R6
     - A throughput figure taken as four-burst less one-burst cancels every per-group cost, so a design that
       waits 256 cycles per group still passes.
     - medium
     - Two figures, ``window_cycles`` and ``burst_cycles``, each held to 16,384.
     - bench ``workload``, and the two goals of the specification's limits
   * - R7
     - At 12 lanes the last pass of a 2,048-offset window reads sample 2,306, beyond its slot, in the region
       that a running capture may be writing, and offsets beyond the window enter the scores.
     - medium
     - Offsets at or beyond the window are never scored or searched, and the feed makes no read beyond the
       slot and supplies zeros instead.
     - bench ``w1000``, with a capture running in the words after the slot
   * - R8
     - During a core reset the drop counter is itself in reset, and the leaf flops leave reset only after the
       tree, so beats can still be written for some cycles.
     - medium
     - Beats during a core reset are lost and not counted. Port stages are in reset from the first edge after
       the pin falls, and the tree depth is stated.
     - bench ``reset_core``, in mid-capture and mid-acquisition, with an access on every port in the first
       cycle after the reset
   * - R9
     - A write forwarded just before a core reset was refused by the register-port side while the core still
       carried it out after its reset. A write that the core had sampled before a ``clk_cfg`` reset was called
       dropped although it took effect.
     - medium
     - The register-port side decides at forwarding time. A forwarded request is answered by the core, after
       its reset if needed. At a ``clk_cfg`` reset only the answer is lost.
     - bench ``reset_core`` and ``reset_cfg``, each write read back
   * - R10
     - Register-port inputs went straight to ``clk_core`` flops, so 49 inputs carried the 2.0 ns budget against
       the 709 ps crossing bound, and ``cfg_rdata`` failed by about 1.4 ns.
     - high
     - Every register-port input is registered in ``clk_cfg`` flops, and the outputs are launched from
       ``clk_cfg`` flops. Crossings are flop to flop.
     - place-1 and signoff-3 (crossings, constrained), and the early sign-off run in CI
   * - R11
     - The stage budget used SLVT figures (20 levels). In LVT a 20-level stage takes about 825 ps, and the 32
       lane cones in SLVT would pass the 32% SLVT limit.
     - high
     - Stages are budgeted in LVT at about 15 levels, and the lane MAC, derotators, DFT, magnitude square and
       score adder are pipelined to it.
     - place-1 (-23.6 ps at SS), synth-7, route-5 and signoff-6 (8.9% SLVT of 64,727 cells by the Vt script,
       with the SLVT clock tree)
   * - R12
     - Below a hand-built trunk the tree builder balances gated branches coarsely, and an SRAM clock pin hung on
       a built leaf breaks the 60 ps clock-slew limit.
     - high
     - Every gated net is listed to the tree builder, clock gates are cloned per tap, SRAM clock pins are sinks
       from the start with their own leaf buffers. Clock buffers and gates are SLVT, and the SRAM clock
       arrivals are balanced to the flops of their tap.
     - cts-2, cts-3, route-5 and signoff-6 with the project's clock script (insertion 327.6 ps and skew 31.8 ps
       at SS)
   * - R13
     - Five columns of capture banks with channels on every side were 120.6 um wide, the combiner banks could
       not face south in R0 or MY, and the bank-mux site fell inside a bank.
     - medium
     - Mirrored columns abut back to back, every pin side faces a channel of at least 8 um, the bank mux sits
       south of the array, and the combiner banks face a shared channel.
     - place-1, route-1 (stacked banks now 0.288 um apart), the floorplan check in CI and the layout picture
   * - R14
     - An acquisition could start on a slot that an armed capture then overwrites, so early offset groups used
       the old burst and later ones the new burst, with no error.
     - high
     - ``START`` is refused while an armed capture slot overlaps a selected burst slot. The start check and the
       arming check are made in one ``clk_core`` unit.
     - bench ``refused``
   * - R15
     - A reset falling asynchronously onto the port stages cleared some payload flops and not others, so the core
       could act on a half-cleared register request, and a receiver could take a half-cleared result beat.
     - high
     - Only the request and valid levels of the port stages are reset. Payload registers have no reset and hold
       through a ``clk_cfg`` reset.
     - bench ``reset_core`` and ``reset_cfg``
   * - R16
     - A short core reset after the core had answered a ``START`` but before the forwarded level fell made the
       core see the request again and start a second acquisition.
     - high
     - The register-port side drops the forwarded level once the answer is seen and raises ``cfg_ack`` only
       after the answer level has fallen, so an acknowledged request is no longer visible to the core.
     - bench ``reset_core``, a core reset right after an answered ``START``
   * - R17
     - Port stages released from the synchronizer output left reset before the logic behind them, so a request
       or beat in that window was taken while its logic was still in reset.
     - medium
     - Each port stage is held in reset while the synchronizer output or any tree stage on its branch is
       asserted, so ports enter reset first and leave it last. The first fix joined only the synchronizer
       output and the last stage, which left a one-edge gap after a pin pulse that no edge samples low.
     - bench ``reset_core`` and ``reset_cfg``, an access in the first cycle after each reset; ``reset_pulse``,
       which found the gap
   * - R18
     - The result link's 320 ps output budget appeared to leave 368 ps from the clock pin, less than the 375 ps
       of planned insertion.
     - none
     - Not a fault. Port budgets are counted from the mean clock arrival at the registers, so insertion delay
       cancels and only the port registers' skew against that mean remains, which is held to 30 ps.
     - the sign-off timing check, port-register skew

Release 1.1
-----------

The release 1.1 change was reviewed against the requirements and the released sources before it was made.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R19
     - A qualifier of "not all ones" on the whole drop-counter gate enable blocks the reset edge as well, because
       the count clears only on a gated edge. A saturated ``CAP_DROPPED`` then survives a core reset.
     - high
     - Only the drop term is qualified, and the reset term stays. The new logic drives the enable net that the
       gate and any copies of it share.
     - unit test ``drop_counter_tb``, a core reset at saturation and one short of it; gate simulation of the ECO
       netlist in sign-off (eco-1)
   * - R20
     - A ``[frozen]`` start on the router's final database cannot be read by sign-off, so the frozen check cannot
       run.
     - medium
     - The start is the release 1.0 final DEF.
     - the frozen check of the release 1.1 configuration (eco-1)
   * - R21
     - The saturation detector reads all 32 count nets and the ``ID`` change reads the address and control
       registers, so those nets gain pins and are routed again, and the router also moves neighbours. A bound on
       rerouted nets taken from the gate count alone is exceeded.
     - medium
     - The bound is the 76 nets whose pins change plus three times the three neighbours that the trial moved
       (85), set before the final run.
     - the goals check of the release 1.1 configuration, with trial and final figures in eco-1
   * - R22
     - A unit-test step that expects a saturated count to hold while the clock gate's test enable is high checks
       nothing that the layout does, because in ``shift`` the flops take scan data.
     - medium
     - No such step. The interface document states that ``CAP_DROPPED`` holds scan data after a shift.
     - unit test ``drop_counter_tb``; the scan shift simulation of the ECO layout (eco-1)
   * - R23
     - A separate configuration that includes limits locked under another name might be refused by the lock
       check.
     - medium
     - No change needed. The release 1.1 configuration includes the locked limits unchanged, and its figures
       have rows of their own in the sign-off record.
     - the lock and record checks of the release 1.1 configuration (eco-1)

Release 2.0 speed grade
-----------------------

The findings below concern the release 2.0 speed grade, a new layout of release 1.1's function at 651 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R24
     - A register added between a lane product and its accumulator moves every dump, score and result beat one
       cycle later. The locked testbench still passes, because its throughput figures are differences in which
       a constant latency cancels.
     - high
     - Deep stages are closed without new registers. A register is added only with its latency stated in the
       interface document.
     - ``make fast-latency`` (9 runs at 0.651 ns and 9 at 0.709 ns, traces identical to release 1.1's),
       ``make fast-latency-bad`` and ``make fast-equiv-release11``
   * - R25
     - A trial run through placement has ideal clocks, so a 13-level stage that reads +39 ps there reads about
       -11 ps at sign-off.
     - medium
     - The trial runs through the clock tree, with release 1.0's clock scripts and propagated clocks.
     - trial-1, with the failing paths sorted by cause and path group (``scripts/path_causes.tcl`` and
       ``scripts/path_causes.py``)
   * - R26
     - The IR analysis kept the SRAM powers of 1.41 GHz.
     - low
     - The grade's limits give 1.634 mW per ``fakeram_256x64`` and 0.872 mW per ``fakeram7_256x32``, and the
       workload runs at the grade's period.
     - the power and IR checks of the grade's sign-off at 0.651 ns (signoff-10)
   * - R27
     - A utilization of 63% cannot hold for the grade's larger netlist in the fixed outline.
     - low
     - The utilization is stated in the grade's settings and held to at most 70%.
     - ``make fast-check-floorplan`` (63.83%, stated 63.8%, fast-3)
   * - R28
     - The terms of the stage budget did not add up (709 - 100 - 21 - 30 - 45 = 513 ps, not 470 ps).
     - low
     - Every term is listed, the repair margin included, which gives 425 ps and 13 LVT levels at 651 ps.
     - the specification, section Release 2.0 speed grade, and the stage depths read in trial-1 (13 levels in
       the lane products and the derotators)
   * - R29
     - Found by the grade's first sign-off run, not by the review. The testbench made ``clk_cfg`` exactly 23/4
       of the rounded ``clk_core``, so at 0.651 ns (648 ps) ``clk_cfg`` was 3,726 ps and the testbench's start
       check, which wants 4.069 ns within 1%, stopped every run before reset.
     - high
     - The clock ratio follows the period. ``clk_cfg`` is the whole number of quarters of ``clk_core`` nearest
       4.069 ns (25/4 at 648 ps, 23/4 at 712 ps), and the phase repeat of four ``clk_cfg`` cycles is kept.
     - the grade's sign-off at 0.651 ns with every check run (signoff-10), and the 12 bench logs of releases
       1.0 and 1.1 at 0.709 ns, identical before and after the change (bench-1)

Release 1.2 low-power build
---------------------------

The findings below concern release 1.2, a new layout of release 1.1's function at 709 ps with gated memory clocks
and two power goals.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R30
     - The replica store's ``ce_in`` stays high through a stall. A gate on the free clock enabled by ``ce_in``
       alone clocks the memory at the frozen edge, so tap a is lost and tap a + 1 is used twice, while an
       assertion of "a pulse only with an access" still passes. A second gate behind the region gate instead
       adds about 50 ps of insertion or skew, and turns the broadcast's +45.9 ps into about -4 ps.
     - high
     - One gate per memory. The replica store's gate is on the free clock and is enabled by its access and by
       the region's run enable from the stall tree's regional register, in the ``stall`` path group. The
       region gates take the new idle term into their own enable, so no gate stands behind another.
     - the collision run on the RTL and both netlists in sign-off (1,103 stalls, bit exact),
       ``make lp-memory-clocks`` (no replica pulse at any of the 1,103 frozen edges), and
       ``make lp-memory-clocks-bad``, which fails on a copy whose replica gate ignores the freeze
   * - R31
     - The standard-cell goal needs 3.8 mW out of 47.8 mW, and the sources first named (tighter gating of the
       drain chain and the last broadcast stage, the trunk) give at most about 0.7 mW.
     - high
     - A budget by clock gate from the baseline's report by instance (runs/lp-1.rst) found the correlator
       region clocked while idle in 29% of the workload's cycles (23.4 mW under the region gates, so up to
       about 6.8 mW) and the DFT and magnitude pipelines, 1,772 registers on the free clock (4.4 mW, idle in
       about 30% of cycles), before any layout.
     - ``cell_power_mw`` of the build's sign-off run, 42.6 mW (lp-2)
   * - R32
     - Clock gates moved to their sinks leave the buffer levels above them toggling in every cycle, and fewer
       trunk buffers undo release 1.0's insertion correction.
     - medium
     - The new idle term goes into the region gates, which stand at the taps, and the new pipeline gates sit at
       the top of their registers' trees. The trunk and H-tree are release 1.0's.
     - ``make lp-clock-report`` (insertion and skew at SS and FF) and the clock-buffer power of lp-2
   * - R33
     - If the power run took a clock net's activity at the full clock rate, the gated memories would still be
       charged 58.7 mW.
     - low
     - No change: the power run takes each clock pin's activity from the workload on the final netlist.
     - lp-1, whose report by instance gives each capture bank 0.21 mW (2.2% of cycles) and the replica store
       2.83 mW (71%)

Release 3.0 compact derivative
------------------------------

The findings below concern release 3.0, a new layout of release 1.2's netlist in 85% of release 1.0's area,
with spare cells for metal-only ECOs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R34
     - Forty clusters with two spare flops each add about 80 flops with inputs tied and outputs open. As plain
       flops they break "no plain flops" in the floorplan check. As scan flops with SE tied, ``scan_en`` no longer
       reaches every scan enable. Placed after stitching, they are on no chain. A spare flop on a chain behind a
       gate whose test enable is tied never shifts, so that chain fails the scan shift simulation.
     - high
     - The spare flops are made as plain flops with D tied before the scan swap, which makes them scan flops on
       ``scan_en``, and are stitched by location. Their clock comes from one spare gate per tap with its test
       enable on ``scan_en``. Its functional enable is tied high, not low as planned: with a tied-low enable the
       timer stops the clock at the gate in both modes, and the first sign-off run with spares found 116 scan
       inputs behind spare flops unconstrained. Every ``spare_*`` instance is kept from buffer removal and
       repair, and the documents count the spares apart.
     - the floorplan and spare checks (``make compact-check-floorplan``, seen failing on release 1.2's
       placement), the scan shift simulation through every chain, sign-off's ``constrained``, ``equiv`` and
       ``rtl`` checks (compact-2)
   * - R35
     - The memory-clock checker binds to RTL paths and to the combinational ``collision`` net, neither of which
       exists in the flat netlists, and counts a pulse only at the exact ``clk_core`` time, which cell delays
       break.
     - medium
     - A netlist version binds to the macros' escaped instance names, takes the frozen edge from the stall
       decision register, loaded from the collision one edge earlier, and accepts a pulse between the rising and
       falling ``clk_core`` edges. It is seen to fail on a copy with one gate enable tied high and on a bad input
       for each failure branch.
     - ``make lp-memory-clocks-netlist`` and ``make compact-memory-clocks-netlist`` (the workload and collision
       runs on the final netlists of releases 1.2 and 3.0), ``make lp-memory-clocks-netlist-bad``
   * - R36
     - With release 1.0's arrangement in the smaller core, the corridor between the replica and the partial banks
       falls from 34 to 17 um and the region east of the replica to about 3,600 um2, while the lanes need about
       6,000 um2. Half of the lanes would wrap onto the replica's side without pins, and the four-cycle broadcast
       would not close.
     - medium
     - Region areas were derived from release 1.2's placement by unit first. The replica store stands at the
       west end of a full-width south lane band with its pin side toward every lane, the channels are 10 um, a
       west channel takes the first capture column's pins, and the ``cap_*`` pins stand over the logic between the
       capture buffer and the partial banks.
     - the ``broadcast`` path group at the first placement and at sign-off, the run record of the floorplan
       (compact-1)
   * - R37
     - CI took 57 minutes for four releases on seven cores, and a fifth adds about 100 core-minutes. On 15 cores
       that is over 30 minutes even with perfect packing, and two flows pinned at 8 threads cannot run side by
       side.
     - medium
     - CI always runs release 1.0 with the 1.1 ECO (cores 0 to 7) beside release 3.0 (cores 8 to 14, flow at 6
       threads). Releases 2.0 and 1.2 run when their inputs differ from the committed list of input hashes
       (``runs/release_inputs.txt``, from ``scripts/release_inputs.py``), and CI prints when they were not rebuilt
       and why. ``make signoff`` rebuilds all five and runs the sign-off command one configuration at a time.
     - the CI time recorded per step (ci-1: 36.7 min; ci-2, with release 1.0's function checks on release 3.0's
       cores: 24.2 min), ``make signoff`` from a clean checkout (signoff-14: all five releases in 3 h 51 min)
   * - R38
     - At 85% of the area the floorplan's utilization rises from 63% to about 74.4%, and a floorplan check with
       the 63% figure or the 70% ceiling of the other builds fails it.
     - low
     - Release 1.0 keeps 63%. Release 3.0's utilization follows from the area goal, is derived in the
       specification, and is held to at most 75% by its floorplan check.
     - the floorplan check of release 3.0: 74.69% with the spares, stated 74.4%
