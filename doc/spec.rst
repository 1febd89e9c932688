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
   p = Q.i^2 + Q.q^2. The timing error is e\ :sub:`t` = div(128 (p\ :sub:`L` - p\ :sub:`E`),
   p\ :sub:`L` + p\ :sub:`E`), or 0 when the denominator is 0.
4. Over the prompt lane's partials, Z = Σ\ :sub:`s=0..6` P\ :sub:`s+1` conj(P\ :sub:`s`), that is
   Z.i = Σ (P\ :sub:`s+1`.i P\ :sub:`s`.i + P\ :sub:`s+1`.q P\ :sub:`s`.q) and
   Z.q = Σ (P\ :sub:`s+1`.q P\ :sub:`s`.i - P\ :sub:`s+1`.i P\ :sub:`s`.q). The frequency error is
   e\ :sub:`f` = clamp(div(65536 Z.q, Z.i), -2^20, 2^20) when Z.i > 0, 0 when Z.i <= 0 and Z.q = 0, and
   2^20 times the sign of Z.q otherwise.
5. V\ :sub:`i+1` = sat24(V\ :sub:`i` + asr(e\ :sub:`f`, ``KF2``)) and
   F\ :sub:`i+1` = (F\ :sub:`i` + asr(e\ :sub:`f`, ``KF1``) + V\ :sub:`i+1`) mod 2^24.
6. τ\ :sub:`i+1` = clamp(τ\ :sub:`i` + asr(2 e\ :sub:`t`, ``KT``) + A, 0, 256 (``WINDOW`` - 1)), where the
   aiding term A is asr(V\ :sub:`i+1`, ``KA``), or 0 when ``KA`` is 24 or more.
7. The lock count becomes min(count + 1, 4) when |e\ :sub:`t`| <= ``LOCK_T`` and |e\ :sub:`f`| <= ``LOCK_F``,
   and 0 otherwise.

After the last iteration, the result record reports F, τ, V, ``LOCKED`` (lock count 4) and the drift
τ - 256 ``EXPECTED``. With ``TRACK_ITERS`` = 0 it reports F\ :sub:`0`, τ\ :sub:`0`, V = 0 and ``LOCKED`` = 0.
