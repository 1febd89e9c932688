#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
try:
    import ivanhoe_model
except ImportError:
    ivanhoe_model = None


def rhe(x, k):
    q = x >> k
    d = x - (q << k)
    half = 1 << (k - 1)
    if d > half:
        return q + 1
    if d == half:
        return q + (q & 1)
    return q


def sx(k):
    return k if k < 4 else k - 8


def div(a, b):
    q = abs(a) // b
    return q if a >= 0 else -q


def clamp(x, low, high):
    return max(low, min(high, x))


def sat24(x):
    return clamp(x, -(1 << 23), (1 << 23) - 1)


class Loop:
    def __init__(self, offset, bin_, nco, window, gain, thr):
        self.f = (nco + sx(bin_) * 65536) % (1 << 24)
        self.v = 0
        self.tau = 256 * offset
        self.lock = 0
        self.window = window
        self.kf1 = gain & 15
        self.kf2 = (gain >> 4) & 15
        self.kt = (gain >> 8) & 15
        self.ka = (gain >> 16) & 31
        self.lock_t = thr & 255
        self.lock_f = thr >> 8
        self.cases = set()
        self.t = None

    def plan(self):
        t = clamp((self.tau + 128) >> 8, 1, self.window - 2)
        if t != (self.tau + 128) >> 8:
            self.cases.add("T clamped")
        self.t = t
        base = 4 * ((t - 1) // 4)
        return base, t - 1 - base

    def iterate(self, early, prompt, late):
        before = (self.f, self.v, self.tau, self.lock)
        powers = []
        for lane in (early, prompt, late):
            qi = sum(p[0] for p in lane)
            qq = sum(p[1] for p in lane)
            powers.append(qi * qi + qq * qq)
        p_e, p_p, p_l = powers
        if p_e + p_p + p_l == 0:
            et = 0
            self.cases.add("denominator 0")
        else:
            et = div(256 * (p_l - p_e), p_e + p_p + p_l)
        dt = 256 * self.t + et - self.tau
        zi = sum(prompt[s + 1][0] * prompt[s][0] + prompt[s + 1][1] * prompt[s][1] for s in range(7))
        zq = sum(prompt[s + 1][1] * prompt[s][0] - prompt[s + 1][0] * prompt[s][1] for s in range(7))
        if zi > 0:
            ef = clamp(div(65536 * zq, zi), -(1 << 20), 1 << 20)
            if abs(div(65536 * zq, zi)) > (1 << 20):
                self.cases.add("frequency error clamped")
        elif zq == 0:
            ef = 0
            self.cases.add("Z.i <= 0, Z.q = 0")
        else:
            ef = (1 << 20) if zq > 0 else -(1 << 20)
            self.cases.add("Z.i <= 0 with Z.q != 0")
        v = sat24(self.v + (ef >> self.kf2))
        if v != self.v + (ef >> self.kf2):
            self.cases.add("rate saturated")
        self.v = v
        self.f = (self.f + (ef >> self.kf1) + self.v) % (1 << 24)
        aid = 0 if self.ka >= 24 else self.v >> self.ka
        self.cases.add("KA >= 24" if self.ka >= 24 else "KA < 24")
        tau = self.tau + (dt >> self.kt) + aid
        limit = 256 * (self.window - 1)
        if tau < 0 or tau > limit:
            self.cases.add("timing clamped")
        self.tau = clamp(tau, 0, limit)
        if abs(dt) <= self.lock_t and abs(ef) <= self.lock_f and p_p > max(p_e, p_l):
            self.lock = min(self.lock + 1, 4)
        else:
            if abs(dt) <= self.lock_t and abs(ef) <= self.lock_f:
                self.cases.add("lock refused, prompt not above early and late")
            self.lock = 0
        if self.lock == 4:
            self.cases.add("locked")
        if ivanhoe_model is not None:
            cfg = SimpleNamespace(kf1=self.kf1, kf2=self.kf2, kt=self.kt, ka=self.ka, lock_t=self.lock_t,
                                  lock_f=self.lock_f, window=self.window)
            lanes = [np.array(lane, dtype=np.int64) for lane in (early, prompt, late)]
            state, _ = ivanhoe_model.tracking_step(cfg, before, self.t, *lanes)
            assert state == (self.f, self.v, self.tau, self.lock), (state, (self.f, self.v, self.tau, self.lock))


def signal(rng, lanes, base, true_time, true_freq, freq_word, amplitude, noise, width=1.0):
    """Raw segment sums of every lane for a pulse at true_time, residual frequency in cycles per sample."""
    residual = true_freq - freq_word / float(1 << 24)
    residual = (residual + 0.5) % 1.0 - 0.5
    acc = np.zeros((lanes, 8, 2), dtype=np.int64)
    for lane in range(lanes):
        gain = max(0.0, 1.0 - abs(base + lane - true_time) / width)
        for s in range(8):
            phase = 2 * np.pi * residual * 32 * s + 0.7
            value = amplitude * gain * np.exp(1j * phase)
            value += noise * (rng.standard_normal() + 1j * rng.standard_normal())
            acc[lane][s][0] = int(clamp(round(value.real), -65536, 65536))
            acc[lane][s][1] = int(clamp(round(value.imag), -65536, 65536))
    return acc


def hex24(x):
    return f"{x & 0xffffff:x}"


def scenario(out, rng, lanes, offset, bin_, nco, window, bursts, iters, gain, thr, expected, make, order="natural",
             gaps=False):
    loop = Loop(offset, bin_, nco, window, gain, thr)
    out.write(f"T {offset:x} {bin_:x} {nco:x} {window:x} {bursts:x} {iters:x} {gain:x} {thr:x} {expected:x}\n")
    for i in range(iters):
        base, early = loop.plan()
        out.write(f"N {base:x} {i % bursts:x} {loop.f:x}\n")
        acc = make(i, base, early, loop.f)
        items = [(s, l) for s in range(8) for l in range(lanes)]
        if order == "shuffled":
            rng.shuffle(items)
        out.write("I 5\n")
        for n, (s, l) in enumerate(items):
            if gaps and rng.random() < 0.05:
                out.write(f"I {int(rng.integers(1, 5)):x}\n")
            if gaps and rng.random() < 0.02:
                out.write(f"X {int(rng.integers(0, 1 << 18)):x} {int(rng.integers(0, 1 << 18)):x} {early + 1:x} {s:x}\n")
            out.write(f"P {acc[l][s][0] & 0x3ffff:x} {acc[l][s][1] & 0x3ffff:x} {l:x} {s:x} {int(n == len(items) - 1):x}\n")
        lanes_used = [[(rhe(int(acc[early + d][s][0]), 2), rhe(int(acc[early + d][s][1]), 2)) for s in range(8)]
                      for d in range(3)]
        loop.iterate(*lanes_used)
    drift = loop.tau - 256 * expected
    out.write(f"D {loop.f:x} {loop.tau:x} {hex24(loop.v)} {hex24(drift)} {int(loop.lock == 4):x}\n")
    return loop.cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--stim", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    lanes = args.lanes
    cases = set()
    with open(args.stim, "w") as out:
        # a pulse near offset 58 with a small frequency residual, reset gains
        nco = 0x123456
        true_freq = (nco + 65536) / float(1 << 24) + 0.0006
        make = lambda i, base, early, f: signal(rng, lanes, base, 58.3, true_freq, f, 40000, 300, width=2.0)
        cases |= scenario(out, rng, lanes, 57, 1, nco, 200, 4, 12, 0x001F0130, 0x00080010, 50, make)

        # the same with the timing loop aided by the rate, shuffled partials and gaps
        make = lambda i, base, early, f: signal(rng, lanes, base, 61.8, true_freq + 0.0004, f, 30000, 500, width=2.5)
        cases |= scenario(out, rng, lanes, 60, 1, nco, 300, 3, 10, 0x000A0021, 0x00100020, 64, make,
                          order="shuffled", gaps=True)

        # early and late lanes empty, then all three: denominator 0, and no lock on silence
        def empty_sides(i, base, early, f):
            acc = signal(rng, lanes, base, 20.0, 0.01, f, 20000, 100)
            acc[early] = 0
            acc[early + 2] = 0
            if i >= 1:
                acc[early + 1] = 0
            return acc
        cases |= scenario(out, rng, lanes, 20, 0, 0x200000, 64, 2, 6, 0x001F0130, 0x00080010, 20, empty_sides)

        # Z.i <= 0: prompt turns by more than a quarter cycle per segment, then alternates, then is empty
        def turning(i, base, early, f):
            acc = rng.integers(-65536, 65537, size=(lanes, 8, 2))
            for s in range(8):
                if i == 0:
                    angle = 2 * np.pi * 0.37 * s
                    acc[early + 1][s] = [int(50000 * np.cos(angle)), int(50000 * np.sin(angle))]
                elif i == 1:
                    acc[early + 1][s] = [40000 * (-1) ** s, 0]
                else:
                    acc[early + 1][s] = [0, 0]
            return acc
        cases |= scenario(out, rng, lanes, 100, 7, 0xfff000, 400, 1, 3, 0x001F0130, 0x00080010, 0, turning)

        # clamps: near-quarter-cycle turn drives the error to its limit, the rate saturates,
        # and a short window clamps T and tau
        def quarter(i, base, early, f):
            acc = rng.integers(-65536, 65537, size=(lanes, 8, 2))
            for s in range(8):
                angle = 2 * np.pi * 0.2499 * s
                acc[early + 1][s] = [int(60000 * np.cos(angle)), int(60000 * np.sin(angle))]
            return acc
        cases |= scenario(out, rng, lanes, 5, 3, 0x7ff000, 10, 4, 12, 0x00020000, 0x00FFFFFF, 3, quarter)
        cases |= scenario(out, rng, lanes, 2, 4, 0x000100, 8, 3, 6, 0x00010001, 0x00000080, 0,
                          lambda i, base, early, f: -quarter(i, base, early, f))

        # no iteration
        cases |= scenario(out, rng, lanes, 1234, 6, 0xabcdef, 2048, 4, 0, 0x001F0130, 0x00080010, 1000, None)

        # random partials and gains, window at its limits
        for n in range(6):
            window = int(rng.choice([3, 4, 5, 2048, int(rng.integers(3, 2049))]))
            gain = int(rng.integers(0, 16)) | int(rng.integers(0, 16)) << 4 | int(rng.integers(0, 16)) << 8 | \
                int(rng.integers(0, 32)) << 16
            thr = int(rng.integers(0, 256)) | int(rng.integers(0, 1 << 22)) << 8
            make = lambda i, base, early, f: rng.integers(-65536, 65537, size=(lanes, 8, 2))
            cases |= scenario(out, rng, lanes, int(rng.integers(0, window)), int(rng.integers(0, 8)),
                              int(rng.integers(0, 1 << 24)), window, int(rng.integers(1, 5)), int(rng.integers(1, 6)),
                              gain, thr, int(rng.integers(0, 2048)), make, order="shuffled", gaps=True)
        out.write("E 0\n")
    print("tracker_vectors: special cases covered: " + ", ".join(sorted(cases)))
    print("tracker_vectors: " + ("checked against the reference model" if ivanhoe_model else "reference model not found"))


if __name__ == "__main__":
    main()
