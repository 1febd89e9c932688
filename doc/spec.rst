IVANHOE-TRE specification
=========================

IVANHOE-TRE is the SSB timing-recovery engine of a 5G handset modem's DRX wake-up path. After a long sleep the
front end loads up to four SSB bursts of the serving cell into the engine's capture buffer. The engine correlates
a window of up to 2,048 timing offsets of every burst against a stored replica in ``LANES`` parallel lanes,
combines each lane's eight 32-sample segments with an 8-point DFT into eight frequency bins, accumulates the
scores non-coherently over the bursts and reports the four best peaks. A tracking phase then refines timing and
frequency with early-prompt-late and segment phase-difference discriminators, a second-order frequency loop
and a first-order timing loop, and reports the sleep-clock drift. The block is one hard macro in ASAP7,
implemented flat as the single level ``ivanhoe_tre``.

The ports, registers, records, the lane-feed read schedule and the rules for requests that meet are given in the
interface document (IVANHOE-TRE interface). This document gives the arithmetic, the pipeline, the floorplan and
the clocking.

Arithmetic
----------

Notation
~~~~~~~~

All values are integers. ``asr(x, k)`` is floor(x / 2^k). ``rhe(x, k)`` rounds x / 2^k half to even: with
q = floor(x / 2^k) and the remainder d = x - q 2^k, it is q + 1 if d > 2^(k-1), q + (q mod 2) if d = 2^(k-1),
and q otherwise. ``sat8(x)`` clamps x to -128 to 127. ``div(a, b)`` for b > 0 is a / b truncated toward zero.
``sx(k)`` is k for k < 4 and k - 8 otherwise. A complex value *z* has the parts z.i and z.q.

Capture
~~~~~~~

A 12-bit sample *x* becomes sat8(asr(x + 8, 4)) for x >= 0 and sat8(asr(x + 7, 4)) for x < 0, which rounds to
nearest with ties away from zero. I and Q are treated alike. The sample index *m* of a sample is its position
in its burst slot, from 0.

Derotation
~~~~~~~~~~

The NCO phase of sample *m* of a burst is φ(m) = (F m) mod 2^24, where *F* is the 24-bit NCO frequency word of
the pass. The phase is a function of the sample's index within its burst, never of the cycle, so a sample read by
several passes is rotated by the same angle each time. The table index is a = φ >> 14 (10 bits). The sine table
holds Sv(a) = clamp(round(512 sin(2π a / 1024)), -511, 511), rounding half away from zero, and
Cv(a) = Sv((a + 256) mod 1024). A captured sample *x* becomes *y* with

- y.i = sat8(rhe(x.i Cv(a) + x.q Sv(a), 9)),
- y.q = sat8(rhe(x.q Cv(a) - x.i Sv(a), 9)),

which multiplies by exp(-j 2π φ / 2^24). Samples with m >= ``WINDOW`` + 255 are 0. Saturation is needed, because
a rotated full-scale sample reaches 255.

Correlation
~~~~~~~~~~~

Replica tap *n* (0 to 255) of the selected replica is *c*\ [n], with 4-bit two's complement parts. Lane *l* of a
pass at base offset *B* correlates offset *o* = *B* + *l*. Its segment *s* (0 to 7) accumulates

- acc.i = Σ (y.i c.i + y.q c.q), acc.q = Σ (y.q c.i - y.i c.q),

over n = 32s to 32s + 31, with y the derotated sample m = o + n and c = c[n]. Each term is at most 2,048 in
magnitude, so the sum is at most 65,536 and is held exactly in 18 bits. The partial is
P\ :sub:`s` = (rhe(acc.i, 2), rhe(acc.q, 2)), which fits 16 bits without saturation.

DFT and score
~~~~~~~~~~~~~

With C = [32767, 23170, 0, -23170, -32767, -23170, 0, 23170] and S\ :sub:`m` = C\ :sub:`(m+6) mod 8`, the
Q1.15 values of cos and sin of 2π m / 8, each lane forms for k = 0 to 7, with m = s k mod 8,

- X.i = Σ\ :sub:`s` (P\ :sub:`s`.i C\ :sub:`m` + P\ :sub:`s`.q S\ :sub:`m`),
- X.q = Σ\ :sub:`s` (P\ :sub:`s`.q C\ :sub:`m` - P\ :sub:`s`.i S\ :sub:`m`),
- Y = (rhe(X.i, 18), rhe(X.q, 18)), which is X scaled by 1/8 and by the Q1.15 unit,
- M = asr(Y.i^2 + Y.q^2, 2).

The sums are exact. Y fits 16 bits without saturation and M fits 29 bits. The score of offset *o* and bin *k* is
the sum of M over the bursts, which fits 32 bits without saturation. Bin *k* stands for a frequency residual of
sx(k) / 256 cycles per sample, or sx(k) x 65536 in NCO units.

Peak search
~~~~~~~~~~~

Offsets at or beyond ``WINDOW`` are never scored or searched. Of all scored (offset, bin) pairs the four with the
highest scores are reported, ranked by score, then by lower offset, then by lower bin.

Tracking
~~~~~~~~

The loop state is the NCO word F (24 bits, modulo 2^24), the frequency rate V (24 bits, two's complement,
saturating) and the timing estimate τ in 1/256 sample. From the best peak (o*, k*):
F\ :sub:`0` = (``NCO_FREQ`` + sx(k*) x 65536) mod 2^24, V\ :sub:`0` = 0, τ\ :sub:`0` = 256 o*. The lock count
starts at 0. Iteration *i* = 0 to ``TRACK_ITERS`` - 1 does the following.

1. T = clamp(asr(τ + 128, 8), 1, ``WINDOW`` - 2), the base B = 4 floor((T - 1) / 4) and e = T - 1 - B.
2. One pass over burst *i* mod ``BURSTS`` at base *B* with NCO word F\ :sub:`i` gives the partials of lanes e
   (early), e + 1 (prompt) and e + 2 (late), with the arithmetic above.
3. For each of the three lanes, the coherent sum Q = Σ\ :sub:`s` P\ :sub:`s` and its power
   p = Q.i^2 + Q.q^2. The discriminator e\ :sub:`t` = div(256 (p\ :sub:`L` - p\ :sub:`E`),
   p\ :sub:`E` + p\ :sub:`P` + p\ :sub:`L`), or 0 when the denominator is 0, estimates the offset of the
   correlation peak from T in 1/256 sample. The timing error is d\ :sub:`t` = 256 T + e\ :sub:`t` - τ\ :sub:`i`,
   so it counts from the current estimate and not from the integer offset of the pass.
4. Over the prompt lane's partials, Z = Σ\ :sub:`s=0..6` P\ :sub:`s+1` conj(P\ :sub:`s`), that is
   Z.i = Σ (P\ :sub:`s+1`.i P\ :sub:`s`.i + P\ :sub:`s+1`.q P\ :sub:`s`.q) and
   Z.q = Σ (P\ :sub:`s+1`.q P\ :sub:`s`.i - P\ :sub:`s+1`.i P\ :sub:`s`.q). The frequency error is
   e\ :sub:`f` = clamp(div(65536 Z.q, Z.i), -2^20, 2^20) when Z.i > 0, 0 when Z.i <= 0 and Z.q = 0, and
   2^20 times the sign of Z.q otherwise.
5. V\ :sub:`i+1` = sat24(V\ :sub:`i` + asr(e\ :sub:`f`, ``KF2``)) and
   F\ :sub:`i+1` = (F\ :sub:`i` + asr(e\ :sub:`f`, ``KF1``) + V\ :sub:`i+1`) mod 2^24.
6. τ\ :sub:`i+1` = clamp(τ\ :sub:`i` + asr(d\ :sub:`t`, ``KT``) + A, 0, 256 (``WINDOW`` - 1)), where the
   aiding term A is asr(V\ :sub:`i+1`, ``KA``), or 0 when ``KA`` is 24 or more.
7. The lock count becomes min(count + 1, 4) when \|d\ :sub:`t`\| <= ``LOCK_T``, \|e\ :sub:`f`\| <= ``LOCK_F`` and
   p\ :sub:`P` > max(p\ :sub:`E`, p\ :sub:`L`), and 0 otherwise. The last condition keeps a silent burst, whose
   errors are both 0, from reading as lock.

After the last iteration, the result record reports F, τ, V, ``LOCKED`` (lock count 4) and the drift
τ - 256 ``EXPECTED``. With ``TRACK_ITERS`` = 0 it reports F\ :sub:`0`, τ\ :sub:`0`, V = 0 and ``LOCKED`` = 0.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - capture
     - input register, rounding and saturation, packing of four samples per word, slot fill, drop counter,
       write request register
   * - capture buffer
     - ten ``fakeram_256x64`` banks, a request mux per bank, the collision detector, the retry register and the
       registered ten-way bank mux
   * - lane feed
     - fixed read schedule, word buffer, sample alignment, and two derotation paths (main and shadow), each with
       its own 24-bit NCO phase, sine table and complex rotation
   * - stall tree
     - collision decision register, one registered stage of regional copies, the clock-gate enables of the
       correlator region, the stall counter
   * - replica store
     - one ``fakeram7_256x32`` with four 256-tap replicas, on the region's gated clock, the tap address counter
       and a broadcast of four registered stages
   * - sample chain
     - one 16-bit stage per lane shifting one sample per cycle, and a shadow chain that is loaded during a pass
       and copied in at the pass boundary
   * - lane (x ``LANES``)
     - pipelined complex multiply-accumulate of the chain sample with the conjugate tap, 18-bit I and Q
       accumulators, a segment dump register on the drain chain
   * - segment combiner
     - partial rounding, two ping-pong ``fakeram7_256x32`` partial banks, the pipelined DFT, scaling, magnitude
       square, score read-modify-write over two ping-pong ``fakeram7_256x32`` score banks with a bypass for the
       last sums of each pass, and the top-four peak search
   * - tracking
     - the discriminators, the frequency and timing loops, the drift and the lock detector, with a shared
       sequential divider
   * - sequencer
     - acquisition and tracking schedule, start and result records, stall and back-pressure counts
   * - register file and port
     - ``clk_core`` registers and their refusal rules, the ``clk_cfg`` handshake and the crossing
   * - result link
     - 16-beat result FIFO and the valid/ready output stage

``LANES`` is the sizing parameter, a multiple of 4 from 12 to 32. A pass correlates ``LANES`` consecutive
offsets against all 256 taps in 256 cycles. Lane *l* in pass cycle *n* multiplies sample *B* + *l* + *n* by tap
*n*. The main chain takes 255 samples per pass and the shadow chain ``LANES`` samples of the next pass, which in
pass-major order come from the next burst, so each derotation path delivers one sample per cycle and passes
follow each other with no gap. Each lane dumps one 18-bit partial per 32 cycles, and the drain chain delivers
the dumps of a segment to the combiner in the following 32 cycles, so the partial bank is written once per
cycle and the DFT reads the other bank at the same rate.

An acquisition of *G* groups and ``BURSTS`` bursts takes a prologue of 256 cycles, *G* x ``BURSTS`` passes of
256 cycles, and a fixed drain and search latency of 332 cycles at 32 lanes. At 32 lanes one burst over 2,048
offsets therefore costs 16,384 cycles per window, and each further burst 16,384 cycles, which are the two
throughput goals. Collisions add exactly one cycle each, and back-pressure the cycles that it holds.

Size
----

The planned size is about 56,300 synthesized cells at 32 lanes, the fifteen SRAMs included. The statement of
work estimated about 82,000 cells at 32 lanes and about 50,000 at 12, which is about 1,600 cells a lane. The
first synthesis at 12, 24 and 32 lanes gave 39,738, 50,422 and 55,753 cells, which is a fixed part of about
30,300 cells and about 810 cells a lane (synth-1). The fixed part agrees with the estimate, while a lane, a
complex multiply-accumulate of an 8-bit sample by a 4-bit tap, synthesizes to about half of what the estimate
assumed. Reaching 82,000 cells
would take about 64 lanes, beyond the accepted range, so ``LANES`` stays at its largest accepted value, 32. No
unit is padded or cut to reach a size. The frozen netlist has 56,307 cells (synth-8), and scan, the clock tree and
repair bring the layout to about 71,000. The specification's cell ceiling of 113,000 is twice the planned size.

The freeze
----------

A capture write always wins its bank. A collision in cycle 0 is registered in the decision register at edge 1,
copied to the regional registers at edge 2, and the clock gates of the whole correlator region suppress edge 3.
The region contains the feed schedule counter, every register from the word buffer onward (alignment, both
derotation paths and both NCO phases), the sample and shadow chains, the replica address counter, the replica
SRAM and its four broadcast stages, every lane and the drain chain. The replica SRAM is clocked from the gated
clock, so its output holds the word that broadcast stage 1 has not yet taken. The drain chain carries a valid
bit, so nothing is delivered twice in the frozen cycle. The capture path, the bank interface, the combiner, the
tracking unit and the register file never freeze. The collided read is retried in cycle 1 from the retry
register, and each feed read is presented in the last cycle of its region cycle, so its data always returns
three region cycles later. The region then resumes in step with itself, one cycle late.

The stall registers form the path group ``stall`` and the broadcast registers the path group ``broadcast``.
Both are timed with no exception and reported apart at SS and FF.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - access
   * - ``fakeram_256x64``
     - 10
     - capture buffer, 10,240 samples
     - one read or write per cycle each
   * - ``fakeram7_256x32``
     - 1
     - replica store
     - read every cycle while running, written from the register port when idle
   * - ``fakeram7_256x32``
     - 2
     - segment partials, ping-pong by pass
     - one written, the other read
   * - ``fakeram7_256x32``
     - 2
     - accumulated scores, ping-pong by burst
     - one read, the other written

Four bursts of 2,304 samples fill 2,304 of the 2,560 words and leave 256 words for a capture that runs during
an acquisition. All fifteen memories are single-port. Their Liberty views are typical only, so every SRAM arc
carries a 10% derate in both modes, and every figure that rests on these views is an estimate.

Timing budget
-------------

Stages are budgeted in LVT, because the lanes are about 60% of the cells and share the same critical cones, so
lanes in SLVT alone would exceed the 32% SLVT limit. At SS and 709 ps an LVT scan flop takes about 100 ps of
clock-to-output and setup with its derate, the setup uncertainty is 21 ps, local skew 30 ps and the 5% derate on
data and clock about 45 ps. About 470 ps remain, or 15 LVT gate levels of about 31 ps. The lane
multiply-accumulate, both derotation paths, the DFT, the magnitude square and the score adder are pipelined to
that depth. An SRAM read stage has 218 ps of clock-to-output plus its 10% derate, which leaves about 330 ps for
wire and the bank mux into a register. No multicycle path is used. The base flavours are LVT and RVT, and SLVT
is placed only where repair needs it.

Port budgets count from the mean clock arrival at the registers, so clock insertion delay cancels on port paths.
What remains is the port registers' skew against the mean, which sign-off holds to 30 ps on ASAP7.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - contents
   * - ``clk_core``
     - ``clk_core``, southwest corner
     - 709 ps (1.41 GHz)
     - every register except the register port's own side
   * - ``clk_cfg``
     - ``clk_cfg``, east edge
     - 4.069 ns (245.76 MHz)
     - register-port handshake, asynchronous to ``clk_core``

Both clocks carry the 100 MHz shift clock in ``shift``. Each domain has its own active-low reset, asserted
asynchronously and released through a two-stage synchronizer and a registered tree of three stages. The
interface document, section Resets, gives the cycle counts and the behaviour of each reset alone. Every flop
other than the synchronizers uses a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
Datapath registers that are always written before they are read carry no reset.

Every crossing is flop to flop. The register-port request crosses into ``clk_core`` as a level through a
two-flop synchronizer, and the held address and data registers are sampled only after it. The answer returns
the same way. Each crossing is bounded by a maximum delay of at most 709 ps without clock latency.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the southwest corner, and the lane array fills the far half of the block. A placed trunk
of large SLVT buffers runs east along the south edge on M6 and M7 at double width and spacing to the centroid of
the sinks, and a balanced H-tree delivers the clock to four tap points, one per quadrant. Below each tap the tree
builder builds every net, the gated ones too, each listed by name, and clock gates are cloned per tap region so
that no gated net spans two taps. Each SRAM clock pin is a sink from the start with its own leaf buffer, because
its 25 fF pin on a built leaf would slow that leaf by about 40 ps and break the 60 ps clock-slew limit.

.. list-table:: Insertion budget at SS
   :header-rows: 1

   * - part
     - delay (ps)
   * - clock pin and entry
     - 30
   * - trunk
     - 80
   * - H-tree
     - 80
   * - three builder levels
     - 135
   * - clock gate
     - 50
   * - total, against 380
     - 375

Insertion delay must stay at or under 380 ps and skew at or under 60 ps at SS and FF, measured by the
project's own script. ``clk_cfg`` has its own small tree from the east edge.

The built tree (route-3) has a BUFx24 trunk from the pin to below the median of the sinks, two bars and four
quadrant taps, 41 clock-gate copies so that no gated net spans two taps, and 15 SRAM leaf buffers. It measures
389.6 ps of insertion and 32.6 ps of skew at SS, and 248.0 and 25.2 ps at FF, so insertion at SS is 9.6 ps over
its limit. The north-west tap tree, over and between the capture banks, is the late one, and the builder needs
six to seven levels below each tap where the budget allowed three.

Power grid and layers
---------------------

Signal routing uses M1 to M7. The block's grid has the platform's M1 and M2 rails, M5 and M6 straps and M7
straps, and its power pins are the M7 straps. The modem's M8 and M9 grid lands on them. The SRAMs' M4 supply
stripes are joined by a macro grid of M5 and M6 straps. Static IR drop must be at most 3% per rail, analyzed with
the feed points at the crossings of the modem's M8 straps (pitch in the integration notes) and with 1.5 mW added
to each ``fakeram_256x64`` and 0.8 mW to each ``fakeram7_256x32``.

Floorplan
---------

Data enters at the north, flows east through the lanes and leaves at the east edge. The outline is a 1.5:1
rectangle at 63% utilization of cells and macros, with a 1.08 um margin between die and core. It was derived
from the netlist of the RTL freeze (synth-8) with every flop counted as its scan flop, and is fixed in the
floorplan settings from then on:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells with scan (15,631 flops as scan flops)
     - 10,154.3 um2
   * - macros (10 x 16.72 x 42 + 5 x 8.36 x 42)
     - 8,778.0 um2
   * - core area at 63%
     - 30,051.3 um2
   * - core, snapped to 523 rows of 0.27 um and 3,941 sites of 0.054 um
     - 212.814 x 141.210 um, 30,051.5 um2
   * - die
     - 214.974 x 143.370 um, 30,820.8 um2 (1.499:1)

The RTL is frozen at synth-8. From then on an RTL change needs a reason from a report, a review or a failing
test, and the outline above stays as it is.

Every SRAM has its signal pins on M4 along one vertical edge (the west edge in R0), so macros are placed in R0 or
MY only, with the pin edge facing a channel of at least 8 um. Their other sides abut the core edge or another
macro, or leave 14 um or more, because shorter rows get no taps. Banks stacked in one column stand 0.288 um (six
M4 tracks) apart, a gap that holds no row: the lowest read pin of each bank lies 48 nm above its outline, and
with the banks abutting its wire breaks the M4 spacing to the lower bank's obstruction.

.. list-table::
   :header-rows: 1

   * - macros
     - orientation
     - lower-left corner (um)
   * - capture banks 0 and 1
     - MY
     - (1.080, 100.272), (1.080, 57.984)
   * - capture banks 2 and 3
     - R0
     - (29.800, 100.272), (29.800, 57.984)
   * - capture banks 4 and 5
     - MY
     - (46.520, 100.272), (46.520, 57.984)
   * - capture banks 6 and 7
     - R0
     - (75.240, 100.272), (75.240, 57.984)
   * - capture banks 8 and 9
     - MY
     - (91.960, 100.272), (91.960, 57.984)
   * - replica store
     - MY
     - (122.688, 50.640)
   * - partial banks
     - MY
     - (165.174, 100.272), (165.174, 57.984)
   * - score banks
     - R0
     - (185.534, 100.272), (185.534, 57.984)

The capture buffer fills the northwest as five columns of two banks, about 107.6 x 84 um. Mirrored columns abut
back to back where no pins face each other, and every pin edge faces a 12 um channel that holds those banks'
request muxes. The replica store stands 14 um east of the capture array, level with the middle of the lane
region and clear of the array's south-east corner, with its pins toward the lanes. The four combiner banks stand
north-east as two mirrored columns facing a shared 12 um channel, and a 20 um logic strip runs along the east
edge for the tracking unit, the sequencer, the register file and the result FIFO. The macro rows are snapped to
the M4 track pitch of 0.048 um, so every SRAM pin lies on a track.

.. list-table:: Pins
   :header-rows: 1

   * - ports
     - edge
   * - ``cap_*``
     - north, above the capture unit
   * - ``res_*``
     - east, north of the register port
   * - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - east
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west, below the capture banks
   * - ``clk_core``, ``rst_core_n``
     - south edge at the southwest corner, where the clock trunk starts eastward

Scan
----

Every flop except the four asynchronous reset-synchronizer flops is a scan flop. Sixteen chains are stitched by
location after global placement, each within one clock domain: chains 0 to 14 hold the ``clk_core`` flops and
chain 15 the ``clk_cfg`` flops. No chain ends on a synchronizer's first stage. ASAP7's scan flop has only an
inverted output, so a chain inverts at every flop whose output feeds the next scan input. Each ``scan_out`` is
gated by ``test_mode`` and is 0 in ``func``. ``scan_en`` reaches every scan enable and every clock gate's test
enable through a buffer tree.

Verification
------------

The reference model (``model/ivanhoe_model.py``) implements the Arithmetic section bit for bit, and writes the
acquisition cases of ``tests/cases`` with their expected records. The self-checking testbench is written from
this specification and the interface document, and compares every record with those cases. Its runs are:

.. list-table::
   :header-rows: 1

   * - run
     - purpose
   * - ``workload``
     - the sustained workload, with both throughput figures and the activity for power
   * - ``collisions``
     - capture writes aimed at the feed at least once in every 200 cycles, at every read phase (additional
       requirement 2)
   * - ``reset_core``, ``reset_cfg``
     - each reset alone in mid-traffic, with an access on every port in the first cycle after it
   * - ``reset_pulse``
     - ``rst_core_n`` pulses that no clock edge samples low, during a partial drain and with result beats
       waiting, each followed at once by a ``START``
   * - ``refused``
     - every refused request of the interface
   * - ``backpressure``
     - a full result FIFO, results unchanged
   * - ``w1000``
     - a window that is not a multiple of ``LANES``, with a capture after the slot
   * - ``fullscale``
     - derotation saturation, and derotator sums on the rounding boundary
   * - ``lanes``
     - a top peak on every lane
   * - ``tracking``
     - loop convergence, lock and drift
   * - ``capture``
     - register reset values, dropped beats, ``cap_tlast`` and ties in the peak search

``window_cycles`` is twice the difference between one-burst acquisitions over 2,048 and 1,024 offsets, so it
counts every per-group cost, and ``burst_cycles`` is the difference between four-burst and one-burst
acquisitions over the full window, divided by three, so it counts every per-burst cost. Both must be at most
16,384 at 32 lanes.

The project's own scripts cover what sign-off does not measure: the four-state reset simulation (no control
output unknown after reset), the scan shift simulation through every chain, the clock-gate test enables, the
Vt mix, the replica broadcast depth, the ``stall`` and ``broadcast`` path groups at SS and FF (additional
requirement 1), the clock insertion delay and skew, the floorplan and scan targets, and the IR feed points.

Release 1.1
-----------

Release 1.1 changes two registers and is made as a functional ECO on the routed layout of release 1.0. Release
1.0 stays as it was signed off: its sources, flow and database are rebuilt unchanged, and the change is applied
to a copy of the sources and to the release 1.0 final database.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - register
     - release 1.0
     - release 1.1
   * - ``ID`` [15:8]
     - 0x01
     - 0x02
   * - ``CAP_DROPPED``
     - wraps from 0xFFFF_FFFF to 0
     - holds at 0xFFFF_FFFF until a core reset

The drop counter's clock-gate enable ``rst || (beat_valid && !armed)`` becomes
``rst || (beat_valid && !armed && !full)``, where ``full`` is the AND of the 32 count bits. Only the drop term is
qualified. The count clears on a gated edge, so a qualifier on the whole enable would keep a saturated count
through a core reset. No register is added or removed. The counter's width is the parameter ``DROP_WIDTH`` of
the capture unit, 32 in the design, so that a unit test can saturate a narrow copy.

Sources
~~~~~~~

The patches in ``eco/`` change the capture unit, the register file and the ``ID`` checks of the testbench. The
build applies them to a copy of ``rtl/`` and ``tb/`` in ``build/eco1/src``, and the copy is synthesized as the
reference for equivalence (56,416 cells, against 56,586 for release 1.0). Synthesis of the copy is not laid out.

Gate-level change
~~~~~~~~~~~~~~~~~

The ECO script ``flow/eco1.tcl`` runs on the release 1.0 final database and finds every object by the name that
the RTL gives it. ASAP7's scan flop has only an inverted output, so each register is read from its ``QN`` net.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - change
     - cells
     - function
   * - drop counter
     - 8 NOR4, 2 NAND4, NOR2, NAND2, AND2
     - ``full`` from the inverted outputs of ``u_front.u_capture.cap_dropped``; ``hold_n = !(full && !rst)``
       with the inverted output of the front leaf of the core reset tree; the old enable logic drives a new net,
       and ``old && hold_n`` drives the gate's enable net
   * - ``ID``
     - 4 NAND4, NOR4, NAND3, INV, AND2, OR2
     - ``select`` is high when ``u_cfg_port.reg_addr`` is 0, ``reg_we`` is low and no replica access is
       pending; the D input of ``u_cfg_port.answer_rdata[8]`` takes ``old && !select`` and that of bit 9
       ``old || select``

``old && (rst || !full)`` equals the RTL's enable. A read of address 0 with ``reg_we`` low and no replica access
pending is exactly the case in which the answer carries the ``ID`` value, because no refusal applies to a read
of ``ID``. In that case the release 1.0 logic gives bit 8 set and bit 9 clear.

Each new cell starts at the centre of the existing pins on its nets (nets with more than eight pins, such as the
reset, are left out) and takes the nearest free sites. Only the fillers within 1 um of those points are removed,
every existing cell is locked while the new cells are legalized, and the gaps left are filled again. The script
stops if any existing cell has moved or changed its master. The wires of every net whose pins changed are
removed, and those nets are routed again by an incremental global route and a detailed route, which may also
move neighbouring wires.

The sign-off configuration of release 1.1 includes the locked limits unchanged and holds the ECO layout to the
release 1.0 final DEF: ports, pins, pin order, outline, clock tree and the placement of every existing cell.
Its goals bound the cells added (22), removed, resized and moved (none) and the nets routed again (85). The net
bound is the 76 nets whose pins change plus three times the three neighbours that the trial run moved, and was
set before the final run.

Release 2.0 speed grade
-----------------------

Release 2.0 is a speed grade for a faster part of the modem, whose DSP clock spine runs at 1.536 GHz. It is a
new synthesis and layout of release 1.1's function with ``clk_core`` at 651 ps (1.536 GHz, 6.25 times
245.76 MHz), in release 1.0's footprint and pin order, so that it is placed where release 1.0 is placed. It is
not an ECO. ``clk_cfg`` stays at 4.069 ns, and ``shift`` runs at 100 MHz as before. The registers, the ``ID``
value (0x1A7E_0220), the port protocols and the lane-feed read schedule are those of release 1.1, so software
cannot tell the grades apart. Only the views differ.

.. list-table:: Targets
   :header-rows: 1
   :widths: 46 27 27

   * - quantity
     - release 1.1
     - release 2.0
   * - ``clk_core`` period in ``func``
     - 709 ps
     - 651 ps
   * - ``clk_cfg`` period in ``func``
     - 4.069 ns
     - 4.069 ns
   * - crossing and reset bounds, without clock latency
     - 709 ps
     - 651 ps
   * - budget of ``cap_*``
     - 285 ps
     - 285 ps
   * - budget of ``res_*`` outputs and ``res_ready``
     - 320 ps
     - 320 ps
   * - budget of ``cfg_*``
     - 2.0 ns
     - 2.0 ns
   * - scan ports of the ``clk_core`` chains in ``func``
     - 141.8 ps
     - 130.2 ps
   * - utilization of the core at the floorplan, cells and macros
     - 63%
     - 63.8% stated, at most 70%
   * - outline
     - 214.974 x 143.370 um
     - 214.974 x 143.370 um
   * - ``clk_core`` insertion and skew, SS and FF
     - at most 380 and 60 ps
     - at most 380 and 60 ps
   * - SLVT share of the standard cells
     - at most 32%
     - at most 32%
   * - SRAM power in the IR analysis, ``fakeram_256x64`` and ``fakeram7_256x32``
     - 1.5 and 0.8 mW
     - 1.634 and 0.872 mW

The port budgets keep their values in ps, because the logic on the far side of each port is not faster in this
part. A scan port keeps a fifth of its chain's period in ``func``. The SRAM powers are those of release 1.0
scaled by the clock. The grade's constraints (``constraints/ivanhoe_tre_fast.sdc``) are a copy of release 1.0's
with the ``func`` period of ``clk_core`` and the ``set_max_delay`` bounds of the crossings and resets at 651 ps.
Release 1.0's constraint file is unchanged.

Timing budget of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's stages are budgeted in LVT at SS, with every term counted.

.. list-table:: Logic stage at SS
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - ``clk_core`` period
     - 651
   * - clock-to-output and setup of an LVT scan flop, with its derate
     - -100
   * - setup uncertainty
     - -21
   * - local skew
     - -30
   * - 5% derates on data and clock
     - -45
   * - setup repair margin of the flow
     - -30
   * - left for logic
     - 425

425 ps hold 13 LVT levels of about 32 ps, and 455 ps remain without the repair margin. At 709 ps the same terms
leave 483 ps, or 513 ps without the margin. The section Timing budget gives about 470 ps at 709 ps, which its
terms do not add up to, so the figures for the grade are derived here from the terms alone.

.. list-table:: SRAM read stage at SS
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - ``clk_core`` period
     - 651
   * - SRAM clock-to-output (218 ps) with its 10% derate
     - -240
   * - setup of the capturing flop, about
     - -40
   * - setup uncertainty
     - -21
   * - local skew
     - -30
   * - 5% derates on data and clock
     - -45
   * - left for wire and the bank mux
     - 275

About 270 ps is left for the wire and the ten-way bank mux, or 245 ps once the repair margin is taken. The
lanes are about 60% of the cells, so SLVT cannot be placed on every lane cell within the 32% limit. Repair places
SLVT only where slack needs it.

Sources and changes
~~~~~~~~~~~~~~~~~~~

The grade's sources are those of release 1.1 (``rtl/`` with the release 1.1 patches of ``eco/``) and one patch
of the grade's own, ``fast/fast_rtl.patch``. The build applies all of them to a copy in ``build/fast/src``.

The patch changes only the output stage of the result link. In release 1.1, ``res_ready`` decides whether the
beat in the output stage leaves, and every decision of the stage and the store follows from it. At 651 ps its
paths were four to five logic levels deep behind the 320 ps budget, with fan-outs up to 16, and they made 84 of
the 87 failing endpoints of trial-1. In the grade, ``res_ready`` is the last select in front of each register
behind it:

- the occupancy count ``beats``
- the store's write and read indexes and ``stored``
- the clock-gate enable of each store entry and that of the output stage
- ``res_valid`` and ``res_last``

The value of each register for a beat that leaves and for a beat that stays is computed from registers ahead
of it, and ``res_ready`` only selects between the two. The output stage's data select is made the same way,
between the beat for a leaving and for a staying output beat, so that the gated output register keeps release
1.1's input in the cycles in which it holds as well. No register is added or removed, and no register's next
value changes, so no cycle at any port changes.

The grade is synthesized at 651 ps with its own constraints. At that period synthesis builds faster structures
on the deep cones, and sign-off counts 58,818 cells in the netlist (signoff-8), 4.3% more than the 56,401 of
release 1.1 (signoff-7). The deepest stages of release 1.1 have 13 levels (the lane products and the
derotators, trial-1), the depth that the budget above allows.

Deep stages are closed without new registers. A register added in a stage, such as one between a lane product
and its accumulator, moves every dump, score and result beat one cycle later. The testbench would not see it,
because its throughput figures are differences in which a constant latency cancels. A register may therefore
be added only with its latency stated in the interface document.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's flow settings (``flow/config_fast.mk``) include those of release 1.0 and change only the
constraints file and the stated utilization. The floorplan, the placement of macros and pins, the power grid,
scan, the clock tree (trunk, H-tree, clock-gate copies per tap and SLVT clock cells) and the repair settings
(setup margin 30 ps, hold margin 10 ps) are those of release 1.0. No macro or region is moved, because the
routed timing met with margin (fast-3) and no failing or near path was bound by wire or placement. No path from
an SRAM, the capture-buffer read through the ten-way bank mux included, comes within 50 ps at SS, and the
``broadcast`` group keeps 45.8 ps (fast-3). The clock tree meets its insertion and skew limits unchanged (see Results below).

The outline is fixed, so the grade's larger netlist fills more of the core. The floorplan check
(``make fast-check-floorplan``) measures 63.83% of the core in cells and macros at the floorplan, against the
63.8% stated in the grade's settings and the limit of 70%, and 64.66% after placement (fast-3).

Results
~~~~~~~

.. list-table:: Layout runs of the grade
   :header-rows: 1
   :widths: 12 36 52

   * - run
     - netlist
     - result at SS
   * - trial-1
     - release 1.1's, laid out at 651 ps with release 1.0's scripts, propagated clocks, scan, clock gates,
       OCV and uncertainty
     - after the clock tree and its repair, on placement parasitics, 87 endpoints fail and the worst is
       -24.0 ps. 84 are port-budget paths from ``res_ready`` into the result link, and 3 are 13-level stages (a
       lane product from the chain and one from the last broadcast stage, with 529 ps of cells, and
       ``high_ic`` of the shadow derotator). Routed, +1.9 ps, with a lane product the worst internal path
       (+6.4 ps).
   * - fast-1
     - the grade's sources without the result-link change, synthesized at 651 ps
     - routed, +11.2 ps. Every endpoint under +30 ps is a ``res_ready`` path into the result link.
   * - fast-2
     - the grade's sources with the result-link change, the output stage's data select still without
       ``res_ready``
     - routed, +32.8 ps setup at SS and +7.5 ps hold at FF in the flow's final report. The proof against
       release 1.1's RTL found no relation for the output stage's data registers.
   * - fast-3
     - the grade's sources
     - no endpoint fails after the tree; routed, +30.8 ps setup at SS and +5.7 ps hold at FF in the flow's
       final report

Sign-off of the grade uses ``signoff/ivanhoe_tre_fast.toml``, which includes the grade's locked limits
(``signoff/ivanhoe_tre_fast.limits.toml``). Every check passes at 0.651 ns (signoff-10), the bench, gate
simulation, coverage, mutant, power and IR-drop checks included. The frozen check holds the ports, pins, pin
order and outline to release 1.0's final DEF. The timing figures are those of signoff-8, whose layout signoff-10
rebuilt byte for byte.

.. list-table:: Sign-off figures of the grade (signoff-10)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - setup slack, ``func``, SS
     - +31.1 ps
   * - hold slack, ``func``, FF
     - +5.0 ps
   * - setup slack, ``func``, TT
     - +104.2 ps
   * - setup slack, ``shift``, SS
     - +230.7 ps
   * - SLVT share of the standard cells
     - 11.7%
   * - ``window_cycles`` and ``burst_cycles``
     - 16,384 and 16,384
   * - coverage, lines and branches
     - 97.8% and 97.9%
   * - mutants caught, main draw and control logic
     - 30 of 30 and 18 of 20
   * - power of the workload, TT
     - 138.4 mW (estimate)
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.91% and 1.60% (estimates)

.. list-table:: Path groups (signoff-8, ``make fast-path-groups``, ps)
   :header-rows: 1

   * - check
     - ``stall``
     - ``broadcast``
   * - setup, SS
     - +143.0
     - +45.8
   * - hold, SS
     - +33.6
     - +30.8
   * - setup, FF
     - +335.2
     - +313.4
   * - hold, FF
     - +10.7
     - +8.4

.. list-table:: Clock insertion and skew (signoff-8, ``make fast-clock-report``, ps)
   :header-rows: 1

   * - clock and part
     - largest insertion
     - skew
   * - ``clk_core``, SS
     - 322.2 (mean 308.1)
     - 31.1
   * - ``clk_core``, FF
     - 222.6
     - 21.8
   * - tap ne, SS
     - 314.8
     - 23.7
   * - tap nw, SS
     - 322.2
     - 18.7
   * - tap se, SS
     - 318.9
     - 16.2
   * - tap sw, SS
     - 311.8
     - 12.3
   * - ``clk_cfg``, SS
     - 128.9
     - 2.8

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the testbench with ``+period_ns=0.651``, so ``clk_core`` is 648 ps and ``clk_cfg`` is 25/4 of
it, 4,050 ps (the testbench notes, section Clocks and measured cycles). Its 12 runs pass on the grade's RTL and
on the synthesized and final netlists at that period, and give the coverage, mutant and power figures above
(signoff-10). The testbench's throughput figures are differences in which a constant latency cancels, so the
following checks of the project's own show that the grade keeps release 1.1's cycles at every port:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it runs
   * - ``make fast-latency``
     - release 1.1's RTL and the grade's RTL on the same runs (``workload``, ``collisions``, ``refused``,
       ``capture``, ``fullscale``, ``tracking``, ``w1000``, ``lanes``, ``backpressure``) at 0.651 ns and at
       0.709 ns, with every result beat and register access compared in value and cycle. All 9 pairs of traces
       are identical at each period.
   * - ``make fast-latency-bad``
     - the same check on a copy of the grade with one register on the tracker's done pulse, which must fail at
       each period. At 0.651 ns it finds 21 differences in ``workload``, the first at acquisition 0, result beat
       0, 16,985 cycles after the ``START`` request against 16,984. The testbench passes that copy, because
       ``window_cycles`` and ``burst_cycles`` stay at 16,384.
   * - ``make fast-equiv-release11``
     - the equivalence checker proves the grade's synthesized netlist equal to release 1.1's RTL with free
       registers

With the grade's SRAM powers (1.634 mW per ``fakeram_256x64`` and 0.872 mW per ``fakeram7_256x32``) and the
workload at 0.651 ns, power is 138.4 mW at TT, against 125.4 mW for release 1.1 at 709 ps, and the static IR
drop is 0.91% on ``VDD`` and 1.60% on ``VSS`` (signoff-10). Both rest on the SRAMs' abstract views and are
estimates.

Release 1.2 low-power build
---------------------------

Release 1.2 is a new synthesis and layout of release 1.1's function at 709 ps, in release 1.0's outline and pin
order, so that it replaces release 1.1 in the modem unchanged. It keeps every register, port protocol, cycle at
the ports and the ``ID`` value (0x1A7E_0220) of release 1.1, and lowers the energy of a wake-up. On the workload
at TT, total power is at most 85 mW and standard-cell power (total less the memories) at most 44 mW. Every other
target, the constraints by mode and the flow's settings are release 1.1's. The sources are release 1.1's with
one patch of the build's own, ``lp/lp_rtl.patch``, applied to a copy in ``build/lp/src``.

Memory clocks
~~~~~~~~~~~~~

The memories' abstract model charges every clock edge as an access (3.78 mW of the 3.91 mW of each macro), and in
release 1.1 every macro's clock runs in every cycle. In release 1.2 each SRAM wrapper contains one clock gate,
enabled in exactly the cycles in which the memory is accessed (``ce``), with ``scan_en`` as its test enable. The
replica store is inside the correlator region, and its ``ce`` stays high through a stall, so its gate is also
enabled by the region's run enable, the stall tree's regional register of the replica copy. The gate stands on
the free clock, so the memory's clock passes one gate, as before, and it stops in a frozen cycle as the region
does. The gate enables are in the ``stall`` path group where they start at the regional register.

.. list-table:: Access duty on the workload and power of each macro at TT
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - cycles with an access
     - release 1.1, mW
     - release 1.2, mW
   * - capture bank (each of 10)
     - 2.2%
     - 3.91
     - 0.21
   * - replica store
     - 71.2%
     - 3.91
     - 2.83
   * - partial bank (each of 2)
     - 70.3%
     - 3.91
     - 2.80
   * - score banks
     - 50.5% and 25.3%
     - 3.91 and 3.91
     - 2.04 and 1.09

The saving rests on the abstract memory model. A compiled memory whose model separates access power from
idle-clock power would show a smaller one, so these figures are estimates.

Standard cells
~~~~~~~~~~~~~~

Two groups of registers were clocked while their data stood still.

- The correlator region (feed, replica store broadcast, lanes and drain) was clocked in every cycle, but a run is
  in progress in 71% of the workload's cycles. The region gates now also need ``rst || run_start || run_busy``:
  the reset, so that the region's registers take it, the cycle of a run start, which the feed and the replica
  store sample, and the run itself until its last partial has been delivered. Between runs the region holds
  data that no later cycle reads, since a run start reloads the schedule, the tap address and the pass
  registers, and a segment start clears each accumulator.
- The DFT's bin pipeline and the magnitude square ran on the free clock. Each has one gate, enabled while an
  item is in flight (``bin_active`` or a stage's valid bit in the DFT, ``y_valid`` or a stage's valid bit in the
  magnitude square). Their valid bits and counters stay on the free clock, and every consumer of their data
  qualifies it by its valid bit.

No register is added or removed, and no cycle at a port moves. Both new enables stay inside the gates' existing
branches or at the top of their registers' trees, so no gate is added below another.

Verification of the build
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench is release 1.1's and runs at 0.709 ns on the build's RTL and both netlists. The following checks of
the project's own cover what it cannot see:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it runs
   * - ``make lp-latency``
     - release 1.1's RTL and the build's RTL on the runs ``workload``, ``collisions``, ``refused``, ``capture``,
       ``fullscale``, ``tracking``, ``w1000``, ``lanes`` and ``backpressure`` at 0.709 ns, with every result
       beat and register access compared in value and cycle. All 9 pairs of traces must be identical.
   * - ``make lp-memory-clocks``
     - the ``workload`` and ``collisions`` runs with a checker bound into the top (``tests/lp/memory_clocks.sv``).
       At every ``clk_core`` edge it requires each macro's clock to pulse exactly when its ``ce_in`` is high,
       and the replica store's never at a frozen edge, which the checker derives from the collision signal
       alone (collision sampled at edge e, edge e + 2 frozen). The collision run must contain frozen edges.
   * - ``make lp-memory-clocks-bad``
     - the same checker on a copy with every gate enable tied high (workload and collisions) and on a copy
       whose replica gate ignores the freeze (collisions). It must fail on every run. The testbench passes the
       first copy, since an enable held at 1 is invisible to every functional test.

The checker runs on the RTL only, in ``func``. The test enable of the gates is covered by the scan shift
simulation through every chain of the final netlist.

Two control mutants survive on the build beyond the two of release 1.1, both because the region now stops
between runs: a pass-register gate enable held at 1, which only clocks registers whose every update is already
enabled, and a run start dropped from one register's update, which acts only where a run starts in slot cycle 2,
a slot count that the stopped region never holds at a run start (signoff-11).

Results
~~~~~~~

.. list-table:: Power of the workload at TT (estimates, on the SRAMs' abstract views)
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - release 1.1, mW
     - release 1.2, mW
     - goal
   * - memories, Liberty and stated
     - 77.67
     - 32.68
     -
   * - clock network
     - 11.75
     - 10.35
     -
   * - sequential cells
     - 25.27
     - 21.14
     -
   * - combinational cells
     - 10.75
     - 11.12
     -
   * - standard cells
     - 47.76
     - 42.61
     - at most 44
   * - total
     - 125.43
     - 75.29
     - at most 85

The build is signed off at 709 ps with setup at +49.7 ps (SS) and hold at +3.3 ps (FF), ``clk_core`` insertion
of 331.8 ps and skew of 27.6 ps at SS, 12.1% SLVT, 63.03% utilization at the floorplan and a static IR drop of
0.70% on ``VDD`` and 1.30% on ``VSS`` (signoff-11, lp-2). Its synthesized netlist has 56,616 cells with 15,635
registers, as release 1.1's, and 242 clock gates in the final layout against 219 in release 1.1.

Release 3.0 compact derivative
------------------------------

Release 3.0 is a new layout of release 1.2's netlist, with its function, gating and constraints, at 709 ps in
an outline of at most 26,200 um2, which is 85% of release 1.0's 30,821 um2. Its ports and the order of the pins
along each edge are release 1.0's, so the modem's netlist connects unchanged, while the outline, the pin positions
and the abstract are new. Every target of release 1.2 holds, both power goals included. The netlist is release
1.2's at 32 lanes, and no unit, lane or memory is cut. The layout carries spare cells for later metal-only ECOs.

Outline
~~~~~~~

The outline follows from the area goal, and the floorplan's utilization follows from the outline:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die at 1.5:1 within 26,200 um2, 1.08 um margin
     - at most 132.16 um high
   * - core rows (0.27 um) and sites (0.054 um)
     - 481 rows and 3,631 sites, 196.074 x 129.870 um, 25,464.1 um2
   * - die
     - 198.234 x 132.030 um, 26,172.8 um2 (1.501:1)
   * - standard cells with scan (15,631 flops as scan flops), without spares
     - 10,163.6 um2
   * - macros
     - 8,778.0 um2
   * - utilization at the floorplan, without and with the 82.0 um2 of spare cells
     - 74.39% and 74.69%

Release 1.0's 63% is that release's utilization and stays so. Release 3.0's settings state 74.4%, and its
floorplan check holds the figure to at most 75%.

Region areas
~~~~~~~~~~~~

Before the floorplan was drawn, the area of each region was taken from release 1.2's placement by unit
(``scripts/region_areas.py``): registers and named cells by their instance names, and every unnamed cell with the
unit of the nearest named cell through the netlist. At the new placement density each region needs:

.. list-table:: Standard-cell area by region in release 1.2's placement (um2)
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - cells
     - at 0.72
     - at 0.75
   * - lanes (32)
     - 4,285.3
     - 5,952
     - 5,714
   * - feed and derotators
     - 1,054.9
     - 1,465
     - 1,407
   * - stall tree
     - 29.8
     - 41
     - 40
   * - replica broadcast
     - 570.8
     - 793
     - 761
   * - capture unit and bank muxes
     - 387.9
     - 539
     - 517
   * - combiner
     - 2,059.3
     - 2,860
     - 2,746
   * - tracking strip (tracking, sequencer, register file, result FIFO, register port)
     - 1,996.7
     - 2,773
     - 2,662
   * - total
     - 10,384.6
     - 14,423
     - 13,846

The core leaves 16,686 um2 outside the macros, so nearly all of it must hold logic, channels included. With
release 1.0's arrangement the region east of the replica would shrink to about 3,600 um2 against the lanes'
5,700 to 6,000, and half of the lanes would wrap onto the replica's side without pins.

Floorplan
~~~~~~~~~

The data flow stays as in release 1.0: capture at the north, the lanes south and east, the combiner north-east and
the logic strip along the east edge. The arrangement is new:

- The capture buffer stands against the north edge as five columns of two banks, 113.5 um wide. A 10 um channel
  along the west edge takes the pins of the first column (R0), and the other columns pair back to back (MY | R0)
  around two 10 um channels. The west channel also holds the logic under the scan pins, which would otherwise
  stand over a bank.
- The replica store stands in the south-west corner (MY), with its back to the west edge and its pin side facing
  east along the whole lane band, which runs below the capture buffer for the full width of the core (45.6 um
  high). The rows of the west channel continue above it.
- The four combiner banks stand north-east as two mirrored columns facing a shared 10 um channel, west of a 24 um
  logic strip along the east edge.
- The ``cap_*`` pins stand on the north edge between the capture buffer and the partial banks, over the capture
  unit's logic, from 116.2 to 144.9 um.

.. list-table::
   :header-rows: 1

   * - macros
     - orientation
     - lower-left corner (um)
   * - capture banks 0 and 1
     - R0
     - (11.070, 88.944), (11.070, 46.656)
   * - capture banks 2 and 3
     - MY
     - (27.790, 88.944), (27.790, 46.656)
   * - capture banks 4 and 5
     - R0
     - (54.486, 88.944), (54.486, 46.656)
   * - capture banks 6 and 7
     - MY
     - (71.206, 88.944), (71.206, 46.656)
   * - capture banks 8 and 9
     - R0
     - (97.902, 88.944), (97.902, 46.656)
   * - replica store
     - MY
     - (1.080, 1.104)
   * - partial banks
     - MY
     - (146.448, 88.944), (146.448, 46.656)
   * - score banks
     - R0
     - (164.808, 88.944), (164.808, 46.656)

The macro rules of release 1.0 hold (R0 or MY, pin sides on channels of 8 um or more, other sides abutting or 14
um clear, rows on the M4 track pitch). The pins keep release 1.0's edges and order. Scan and test pins stand on
the west edge over the west channel (38% to 94% of the height), and ``clk_core`` and ``rst_core_n`` on the south
edge just east of the replica store (11.5 and 14.5 um). The placement density is 0.72. By region, the placement
puts the lanes in the south band, the feed in the capture buffer's channels, the capture logic and the stall tree
between the capture buffer and the partial banks, the combiner over its banks and in the east strip's north half,
and the tracking strip in the south-east (``doc/units_compact.png``, from ``make compact-unit-map``).

Clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk starts at the south-west corner and runs east along the south edge to the sink median (127.0, 43.0 um).
The four tap points lie at the sink means of the quadrants: (81.8, 11.1), (89.4, 74.9), (172.2, 11.1) and
(174.7, 74.9) um. The grid is release 1.0's pattern laid out on the new outline: 36 M7 straps of each supply.
Under the integration notes' M8 straps, ``VDD`` gets three feed rows instead of four and ``VSS`` three, 108 feed
points each (``scripts/ir_sources.py``).

Spare cells
~~~~~~~~~~~

The layout carries 59 clusters of spare cells for metal-only ECOs, named ``spare_NN_*``. A cluster holds one each
of NAND2x1, NOR2x1, BUFx2, XOR2x2 and AOI21x1 and two INVx1 (RVT), two scan flops (SDFHx1, LVT) and one TIELOx1,
1.385 um2 in two rows of 2.70 um. The spare clock gates and their tie cells stand beside the clusters. The clusters stand on a 20 um grid over the standard-cell area, and every 10 um
along the 24 um east strip, where the registers and the sequencer are the likeliest to change. 46 clusters stand
on the grid and 13 in the strip, no point of the standard-cell area lies more than 15.0 um from a cluster (13.7 um
in the strip), and the spares take 82.0 um2, 0.74% of the standard-cell area after layout.

- Every input of a spare gate is tied to its cluster's tie cell, and every output is open, so a metal ECO only
  cuts and reconnects wires.
- The spare flops are made as plain flops with D tied low before the scan swap, which gives them their scan
  twin with SE on ``scan_en``, and they are stitched into the chains by location with the other flops.
- Their clock comes from one spare clock gate (``ICGx2_ASAP7_75t_SL``) with SE on ``scan_en``, which the H-tree
  copies once for each tap, so each tap drives one spare gate, a sink of the tree like every gate. Each gate has
  its functional enable tied high through a tie cell of its own (``spare_clock_tie*``), so in func the spare flops
  are clocked endpoints whose D is constant, and in shift they shift with their chain. The plan tied the enable
  low. The timer then stops the clock at the gate in both modes, so the first sign-off run with spares found the
  116 scan inputs behind spare flops unconstrained in func and shift, and with the enable taken as unknown the
  gates' own enables were unconstrained (compact-2). With them and the tree rebuilt for the new floorplan, the clock network draws 0.53 mW more than release 1.2's.
  The flow's timer passes no edge through a gate whose enable is held at 1, so the flow and the project's own
  timing scripts take the spare gates' enables as unknown (``flow/spares_timing.tcl``,
  ``constraints/ivanhoe_tre_spares.sdc``), while the sign-off command reads release 1.2's constraints alone.
- The clusters are placed FIRM after the taps and every ``spare_*`` instance is kept from buffer removal and
  repair. The hold is lifted only around the scan stitch and the clock tree, which rewire the flops.

The spares are counted apart in every figure that follows. The scan chains hold 15,749 flops with the spares
(chains 0 to 14 of 1,043 or 1,044 in ``clk_core`` and chain 15 of 94 in ``clk_cfg``) and 15,631 without. The
register-by-register proofs pair the spare flops with those of the netlist that the layout starts from (``2_1_spares.v``), and the final-netlist proof against the RTL includes them.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and the synthesized netlist are release 1.2's, so the checks of the RTL (``make compact-latency``,
``make compact-memory-clocks`` and ``make compact-slot-start``) are release 1.2's. The checks of the layout run on
release 3.0's final layout and netlist: the floorplan and spare checks, the scan shift through every chain, the
four-state reset run, final-netlist equivalence with the RTL, the memory-clock checker on the final netlist, the
clock report, the path groups, the Vt mix and the views with their checks.

The slot count of the feed at every run start is checked by ``tests/lp/slot_start_check.sv``, bound into every
``lane_feed`` in every run of the testbench (``make lp-slot-start`` and ``make compact-slot-start``): 0 at the
first run start after a reset, and at every later run start the value it held when the last run ended. This
makes the argument for control survivor 100 an assertion, since a run start that finds the count at 2 fails it.
It fails on release 1.1's RTL, whose slot count keeps running between runs, and on two faulty copies of release
1.2 (``make lp-slot-start-bad``). The sign-off command refuses a testbench that reaches inside the design
(``bench/inside``), so the checker runs in the project's own runs of the twelve bench tests, and not inside the
sign-off command's bench, coverage and mutant runs.

The memory-clock checker also runs on the final netlists of releases 1.2 and 3.0
(``tests/lp/memory_clocks_netlist.sv``). It binds to the macros' escaped instance names, takes the frozen edge from
the stall decision register (``u_front.u_stall_tree.stall_decision``, loaded from the collision one edge earlier),
and accepts a macro clock pulse between the rising and falling ``clk_core`` edges. It is seen to fail on netlist
copies with one gate enable tied high, with the replica's run enable taken away, with a macro clock tied off, with
the stall decision tied low, unknown or unknown after reset, with a late macro clock, and on a run without clock
edges (``make lp-memory-clocks-netlist-bad``).

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is signed off at 709 ps with setup at +57.3 ps (SS) and hold at +7.1 ps (FF), 75.96 mW on the
workload at TT of which 43.23 mW in the standard cells, and a static IR drop of 1.49% on ``VDD`` and 1.57% on
``VSS`` (signoff-13 on the development build and signoff-14 from a clean checkout, on the same final layout;
power and IR drop are estimates). Its ``clk_core`` insertion is 319.3 ps with 25.3 ps of skew at SS and 219.4 ps
with 18.8 ps at FF, SLVT is 11.4% of the standard cells, and the ``broadcast`` group keeps +71.7 ps of setup at SS
(compact-2). The standard cells draw 0.62 mW more than release 1.2's, most of it in the clock network, where the
spare flops are clocked in every cycle.
