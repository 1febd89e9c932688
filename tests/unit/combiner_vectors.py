#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
try:
    import ivanhoe_model
except ImportError:
    ivanhoe_model = None

C = [32767, 23170, 0, -23170, -32767, -23170, 0, 23170]
S = [C[(m + 6) % 8] for m in range(8)]


def rhe(x, k):
    q = x >> k
    d = x - (q << k)
    half = 1 << (k - 1)
    if d > half:
        return q + 1
    if d == half:
        return q + (q & 1)
    return q


def lane_bins(partials):
    """M for bins 0 to 7 from the eight rounded partials (i, q) of one lane."""
    result = []
    for k in range(8):
        xi = 0
        xq = 0
        for s, (pi, pq) in enumerate(partials):
            m = (s * k) % 8
            xi += pi * C[m] + pq * S[m]
            xq += pq * C[m] - pi * S[m]
        yi = rhe(xi, 18)
        yq = rhe(xq, 18)
        assert -32768 <= yi < 32768 and -32768 <= yq < 32768
        result.append((yi * yi + yq * yq) >> 2)
    return result


class Writer:
    def __init__(self, stim, expect):
        self.stim = stim
        self.expect = expect

    def start(self, window, bursts):
        self.stim.write(f"S {window:x} {bursts:x}\n")

    def partial(self, acc_i, acc_q, lane, seg, group, burst, last, track=0):
        self.stim.write(f"P {acc_i & 0x3ffff:x} {acc_q & 0x3ffff:x} {lane:x} {seg:x} {group:x} {burst:x} {last:x} {track:x}\n")

    def idle(self, cycles):
        self.stim.write(f"I {cycles:x}\n")

    def wait(self):
        self.stim.write("W 0\n")


def acquisition(out, rng, lanes, window, bursts, data, order="natural", gap=0.0, track_noise=False):
    groups = -(-window // lanes)
    out.start(window, bursts)
    out.idle(2)
    scores = {}
    passes = [(g, b) for g in range(groups) for b in range(bursts)]
    for p, (g, b) in enumerate(passes):
        acc = data(g, b)
        items = [(s, l) for s in range(8) for l in range(lanes)]
        if order == "shuffled":
            rng.shuffle(items)
        for n, (s, l) in enumerate(items):
            last = int(p == len(passes) - 1 and n == len(items) - 1)
            if gap and rng.random() < gap:
                out.idle(int(rng.integers(1, 4)))
            if track_noise and rng.random() < 0.01:
                out.partial(int(rng.integers(-65536, 65537)), 0, 0, 0, 0, 0, 0, track=1)
            out.partial(int(acc[l][s][0]), int(acc[l][s][1]), l, s, g, b, last)
        for l in range(lanes):
            offset = g * lanes + l
            if offset >= window:
                continue
            rounded = [(rhe(int(acc[l][s][0]), 2), rhe(int(acc[l][s][1]), 2)) for s in range(8)]
            bins = lane_bins(rounded)
            if ivanhoe_model is not None:
                assert [int(m) for m in ivanhoe_model.dft(np.array(rounded, dtype=np.int64))[1]] == bins
            for k, value in enumerate(bins):
                scores[(offset, k)] = scores.get((offset, k), 0) + value
    out.wait()
    for (offset, k) in sorted(scores):
        out.expect.write(f"C {offset:x} {k:x} {scores[(offset, k)]:x}\n")
    ranked = sorted(scores, key=lambda key: (-scores[key], key[0], key[1]))[:4]
    if ivanhoe_model is not None:
        table = np.zeros((window, 8), dtype=np.int64)
        for (offset, k), value in scores.items():
            table[offset][k] = value
        assert [(o, k) for o, k, _ in ivanhoe_model.find_peaks(table)] == ranked
    out.expect.write("K " + " ".join(f"{scores[key]:x} {key[0]:x} {key[1]:x}" for key in ranked) + "\n")
    return ranked, [scores[key] for key in ranked]


def random_data(rng, lanes, low=-65536, high=65536):
    return lambda g, b: rng.integers(low, high + 1, size=(lanes, 8, 2))


def tone_data(rng, lanes, noise):
    def make(g, b):
        acc = np.zeros((lanes, 8, 2), dtype=np.int64)
        for l in range(lanes):
            amplitude = 60000.0 * np.exp(-abs(g * lanes + l - 37) / 3.0)
            step = 2 * np.pi * ((l % 8) / 8.0 + 0.03)
            for s in range(8):
                value = amplitude * np.exp(1j * step * s) + noise * (rng.standard_normal() + 1j * rng.standard_normal())
                acc[l][s][0] = int(np.clip(np.round(value.real), -65536, 65536))
                acc[l][s][1] = int(np.clip(np.round(value.imag), -65536, 65536))
        return acc
    return make


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--stim", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="add a 2048-offset, four-burst acquisition")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    lanes = args.lanes
    with open(args.stim, "w") as stim, open(args.expect, "w") as expect:
        out = Writer(stim, expect)

        # one burst, window not a multiple of the lane count
        acquisition(out, rng, lanes, 100, 1, random_data(rng, lanes))

        # four bursts back to back, partials in any order within a pass
        acquisition(out, rng, lanes, 200, 4, random_data(rng, lanes), order="shuffled", track_noise=True)

        # a peak made of a tone, three bursts
        acquisition(out, rng, lanes, 77, 3, tone_data(rng, lanes, 200.0))

        # ties: all zero, then equal lanes
        acquisition(out, rng, lanes, 64, 2, lambda g, b: np.zeros((lanes, 8, 2), dtype=np.int64))
        flat = np.full((lanes, 8, 2), 5000, dtype=np.int64)
        acquisition(out, rng, lanes, 50, 2, lambda g, b: flat)
        pattern = rng.integers(-65536, 65537, size=(8, 2))
        acquisition(out, rng, lanes, 45, 1, lambda g, b: np.broadcast_to(pattern, (lanes, 8, 2)))

        # full-scale values, with gaps in the input
        acquisition(out, rng, lanes, 3 * lanes + 5, 2,
                    lambda g, b: rng.choice([-65536, 65536, -65535, 65535, 0], size=(lanes, 8, 2)), gap=0.05)

        # one offset
        acquisition(out, rng, lanes, 1, 4, random_data(rng, lanes))

        if args.full:
            acquisition(out, rng, lanes, 2048, 4, random_data(rng, lanes))
        stim.write("E 0\n")
    print("combiner_vectors: " + ("checked against the reference model" if ivanhoe_model else "reference model not found"))


if __name__ == "__main__":
    main()
