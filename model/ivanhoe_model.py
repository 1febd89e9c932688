import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

SLOT_SAMPLES = 2304
BUFFER_WORDS = 2560
TAPS = 256
SEGMENTS = 8
SEGMENT_TAPS = 32
BINS = 8
PEAKS = 4
PHASE_MODULUS = 1 << 24
TABLE_SIZE = 1024
EF_LIMIT = 1 << 20
V_MIN = -(1 << 23)
V_MAX = (1 << 23) - 1
LOCK_FULL = 4

DFT_COS = np.array([32767, 23170, 0, -23170, -32767, -23170, 0, 23170], dtype=np.int64)
DFT_SIN = DFT_COS[(np.arange(8) + 6) % 8]


# integer helpers

def asr(x, k):
    return x >> k


def rhe(x, k):
    q = x >> k
    d = x - (q << k)
    half = 1 << (k - 1)
    return q + (d > half) + ((d == half) & (q & 1))


def clamp(x, low, high):
    return min(max(x, low), high)


def sat8(x):
    return np.clip(x, -128, 127)


def div(a, b):
    if b <= 0:
        raise ValueError("div needs a positive divisor")
    q = abs(a) // b
    return q if a >= 0 else -q


def sx(k):
    return k if k < 4 else k - 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# sine table

def round_half_away(v):
    magnitude = math.floor(abs(v) + 0.5)
    return magnitude if v >= 0 else -magnitude


def build_sine_table():
    table = np.zeros(TABLE_SIZE, dtype=np.int64)
    for a in range(TABLE_SIZE):
        v = 512.0 * math.sin(2.0 * math.pi * a / TABLE_SIZE)
        # refuse a value whose rounding the float error could decide
        if abs(abs(v) - math.floor(abs(v)) - 0.5) < 1e-6:
            raise ArithmeticError(f"sine table entry {a} is too close to a tie")
        table[a] = clamp(round_half_away(v), -511, 511)
    return table


SINE = build_sine_table()
COSINE = SINE[(np.arange(TABLE_SIZE) + 256) % TABLE_SIZE]


# register fields

@dataclass
class Config:
    bursts: int
    replica: int
    track_iters: int
    window: int
    nco_freq: int
    burst_base: tuple
    kf1: int
    kf2: int
    kt: int
    ka: int
    lock_t: int
    lock_f: int
    expected: int

    @classmethod
    def from_registers(cls, regs):
        acq_cfg, nco, base0, base1, base2, base3, gain, lock_thr, expected = (int(r) for r in regs)
        return cls(
            bursts=(acq_cfg & 0x3) + 1,
            replica=(acq_cfg >> 2) & 0x3,
            track_iters=(acq_cfg >> 8) & 0xFF,
            window=(acq_cfg >> 16) & 0xFFF,
            nco_freq=nco & 0xFFFFFF,
            burst_base=tuple(b & 0xFFF for b in (base0, base1, base2, base3)),
            kf1=gain & 0xF,
            kf2=(gain >> 4) & 0xF,
            kt=(gain >> 8) & 0xF,
            ka=(gain >> 16) & 0x1F,
            lock_t=lock_thr & 0xFF,
            lock_f=(lock_thr >> 8) & 0xFFFFFF,
            expected=expected & 0x7FF,
        )

    @property
    def slot_words(self):
        return -(-(self.window + 255) // 4)

    def refusal(self):
        if self.window == 0 or self.window > 2048:
            return f"WINDOW {self.window} outside 1 to 2048"
        for b in range(self.bursts):
            if self.burst_base[b] + self.slot_words > BUFFER_WORDS:
                return f"burst slot {b} ends beyond word {BUFFER_WORDS}"
        if self.track_iters > 0 and self.window < 3:
            return "TRACK_ITERS above 0 with WINDOW below 3"
        return None


# capture and derotation

def tdata_to_samples(words):
    words = np.asarray(words, dtype=np.int64)
    i = words & 0xFFF
    q = (words >> 16) & 0xFFF
    return np.where(i >= 2048, i - 4096, i), np.where(q >= 2048, q - 4096, q)


def capture(x):
    x = np.asarray(x, dtype=np.int64)
    return sat8(np.where(x >= 0, asr(x + 8, 4), asr(x + 7, 4)))


def derotate(xi, xq, freq):
    m = np.arange(len(xi), dtype=np.int64)
    a = ((freq * m) % PHASE_MODULUS) >> 14
    s = SINE[a]
    c = COSINE[a]
    yi = rhe(xi * c + xq * s, 9)
    yq = rhe(xq * c - xi * s, 9)
    saturated = int(np.count_nonzero((yi != sat8(yi)) | (yq != sat8(yq))))
    return sat8(yi), sat8(yq), saturated


def replica_taps(words, replica):
    words = np.asarray(words, dtype=np.int64)
    byte = (words >> (8 * replica)) & 0xFF
    ci = byte & 0xF
    cq = byte >> 4
    return np.where(ci >= 8, ci - 16, ci), np.where(cq >= 8, cq - 16, cq)


# correlation and dft

def correlate(yi, yq, ci, cq, offsets):
    offsets = np.asarray(offsets, dtype=np.int64)
    window_i = sliding_window_view(yi, TAPS)[offsets].reshape(-1, SEGMENTS, SEGMENT_TAPS)
    window_q = sliding_window_view(yq, TAPS)[offsets].reshape(-1, SEGMENTS, SEGMENT_TAPS)
    ci = ci.reshape(SEGMENTS, SEGMENT_TAPS)
    cq = cq.reshape(SEGMENTS, SEGMENT_TAPS)
    acc_i = np.einsum("lsn,sn->ls", window_i, ci) + np.einsum("lsn,sn->ls", window_q, cq)
    acc_q = np.einsum("lsn,sn->ls", window_q, ci) - np.einsum("lsn,sn->ls", window_i, cq)
    return np.stack([rhe(acc_i, 2), rhe(acc_q, 2)], axis=-1)


DFT_INDEX = np.outer(np.arange(SEGMENTS), np.arange(BINS)) % 8
DFT_C = DFT_COS[DFT_INDEX]
DFT_S = DFT_SIN[DFT_INDEX]


def dft(partials):
    pi = partials[..., 0]
    pq = partials[..., 1]
    xi = pi @ DFT_C + pq @ DFT_S
    xq = pq @ DFT_C - pi @ DFT_S
    yi = rhe(xi, 18)
    yq = rhe(xq, 18)
    return np.stack([yi, yq], axis=-1), asr(yi * yi + yq * yq, 2)


def find_peaks(scores):
    offsets, bins = np.indices(scores.shape)
    order = np.lexsort((bins.ravel(), offsets.ravel(), -scores.ravel()))[:PEAKS]
    return [(int(offsets.ravel()[n]), int(bins.ravel()[n]), int(scores.ravel()[n])) for n in order]


# tracking

def tracking_step(cfg, state, t, early, prompt, late):
    freq, rate, tau, count = state
    powers = []
    for lane in (early, prompt, late):
        qi = sum(int(p) for p in lane[:, 0])
        qq = sum(int(p) for p in lane[:, 1])
        powers.append(qi * qi + qq * qq)
    p_early, p_prompt, p_late = powers

    denominator = p_early + p_prompt + p_late
    e_t = div(256 * (p_late - p_early), denominator) if denominator else 0
    d_t = 256 * t + e_t - tau

    pi = [int(p) for p in prompt[:, 0]]
    pq = [int(p) for p in prompt[:, 1]]
    z_i = sum(pi[s + 1] * pi[s] + pq[s + 1] * pq[s] for s in range(SEGMENTS - 1))
    z_q = sum(pq[s + 1] * pi[s] - pi[s + 1] * pq[s] for s in range(SEGMENTS - 1))
    if z_i > 0:
        e_f = clamp(div(65536 * z_q, z_i), -EF_LIMIT, EF_LIMIT)
    elif z_q == 0:
        e_f = 0
    else:
        e_f = EF_LIMIT if z_q > 0 else -EF_LIMIT

    rate = clamp(rate + asr(e_f, cfg.kf2), V_MIN, V_MAX)
    freq = (freq + asr(e_f, cfg.kf1) + rate) % PHASE_MODULUS
    aiding = asr(rate, cfg.ka) if cfg.ka < 24 else 0
    tau = clamp(tau + asr(d_t, cfg.kt) + aiding, 0, 256 * (cfg.window - 1))

    if abs(d_t) <= cfg.lock_t and abs(e_f) <= cfg.lock_f and p_prompt > max(p_early, p_late):
        count = min(count + 1, LOCK_FULL)
    else:
        count = 0

    detail = dict(p_early=p_early, p_prompt=p_prompt, p_late=p_late, z_i=z_i, z_q=z_q,
                  e_t=e_t, d_t=d_t, e_f=e_f, aiding=aiding)
    return (freq, rate, tau, count), detail


def tracking_base(cfg, tau):
    t = clamp(asr(tau + 128, 8), 1, cfg.window - 2)
    base = 4 * ((t - 1) // 4)
    return t, base, t - 1 - base


# records

def start_beat(cfg, seq=0):
    return ((0x1 << 60) | ((seq & 0xFF) << 52) | ((cfg.bursts - 1) << 50) | (cfg.replica << 48)
            | (cfg.track_iters << 40) | (cfg.window << 28) | cfg.nco_freq)


def result_beats(seq, stalls, peaks, locked, tau, freq, rate, drift):
    beats = [(0x2 << 60) | ((seq & 0xFF) << 52) | (stalls & 0xFFFFFFFF)]
    for rank, (offset, k, score) in enumerate(peaks):
        beats.append((0x3 << 60) | (rank << 58) | (k << 43) | (offset << 32) | (score & 0xFFFFFFFF))
    beats.append((0x4 << 60) | (int(locked) << 59) | ((tau & 0xFFFFF) << 24) | (freq & 0xFFFFFF))
    beats.append((0x5 << 60) | ((rate & 0xFFFFFF) << 24) | (drift & 0xFFFFFF))
    return beats


# registers
# Release 1.1 reads revision 0x02 in ID and holds CAP_DROPPED at all ones, where release 1.0 read 0x01 and
# wrapped.

def id_value(lanes, revision=0x02):
    return (0x1A7E << 16) | (revision << 8) | lanes


def dropped_after(count, beats, width=32, saturating=True):
    total = count + beats
    if saturating:
        return min(total, (1 << width) - 1)
    return total % (1 << width)


# acquisition

@dataclass
class Result:
    config: Config
    records: list
    partials: np.ndarray
    power: np.ndarray
    scores: np.ndarray
    peaks: list
    saturated: list
    trace: list = field(default_factory=list)
    locked: bool = False
    tau: int = 0
    freq: int = 0
    rate: int = 0
    drift: int = 0


def burst_samples(beats, cfg, b):
    xi, xq = tdata_to_samples(beats[b][:SLOT_SAMPLES])
    xi = capture(xi)
    xq = capture(xq)
    valid = np.arange(SLOT_SAMPLES) < cfg.window + 255
    return np.where(valid, xi, 0), np.where(valid, xq, 0)


def run(regs, replica_words, beats, seq=0, stalls=0, lanes=None):
    cfg = Config.from_registers(regs)
    reason = cfg.refusal()
    if reason:
        raise ValueError(f"START refused: {reason}")
    ci, cq = replica_taps(replica_words, cfg.replica)
    beats = np.asarray(beats, dtype=np.int64).reshape(4, SLOT_SAMPLES)
    samples = [burst_samples(beats, cfg, b) for b in range(cfg.bursts)]

    # lanes past WINDOW are computed only on request, for comparing lane partials
    count = cfg.window if lanes is None else -(-cfg.window // lanes) * lanes
    offsets = np.arange(count)
    partials, power, saturated = [], [], []
    for xi, xq in samples:
        yi, yq, count_saturated = derotate(xi, xq, cfg.nco_freq)
        lane_partials = correlate(yi, yq, ci, cq, offsets)
        partials.append(lane_partials)
        power.append(dft(lane_partials)[1])
        saturated.append(count_saturated)
    partials = np.array(partials)
    power = np.array(power)
    scores = power[:, :cfg.window].sum(axis=0)
    peaks = find_peaks(scores)

    best_offset, best_bin, _ = peaks[0]
    state = ((cfg.nco_freq + sx(best_bin) * 65536) % PHASE_MODULUS, 0, 256 * best_offset, 0)
    trace = []
    for i in range(cfg.track_iters):
        freq, rate, tau, lock_count = state
        t, base, e = tracking_base(cfg, tau)
        b = i % cfg.bursts
        yi, yq, count_saturated = derotate(*samples[b], freq)
        lane = correlate(yi, yq, ci, cq, base + np.arange(e, e + 3))
        state, detail = tracking_step(cfg, state, t, lane[0], lane[1], lane[2])
        trace.append(dict(iteration=i, burst=b, freq_in=freq, tau_in=tau, T=t, B=base, e=e,
                          saturated=count_saturated, partials=lane, **detail,
                          freq=state[0], rate=state[1], tau=state[2], lock_count=state[3]))

    freq, rate, tau, lock_count = state
    locked = lock_count == LOCK_FULL
    drift = tau - 256 * cfg.expected
    records = [start_beat(cfg, seq)] + result_beats(seq, stalls, peaks, locked, tau, freq, rate, drift)
    return Result(cfg, records, partials, power, scores, peaks, saturated, trace,
                  locked, tau, freq, rate, drift)


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    regs = read_hex(folder / "regs.hex")
    replica = read_hex(folder / "replica.hex")
    beats = read_hex(folder / "beats.hex")
    return regs, replica, np.array(beats, dtype=np.int64).reshape(4, SLOT_SAMPLES)


def format_trace(result):
    lines = [f"{'i':>3} {'b':>2} {'T':>5} {'B':>5} {'e':>2} {'e_t':>5} {'d_t':>5} {'e_f':>8} "
             f"{'F':>8} {'V':>7} {'tau':>7} {'lock':>4}"]
    for row in result.trace:
        lines.append(f"{row['iteration']:>3} {row['burst']:>2} {row['T']:>5} {row['B']:>5} {row['e']:>2} "
                     f"{row['e_t']:>5} {row['d_t']:>5} {row['e_f']:>8} {row['freq']:>08X} {row['rate']:>7} "
                     f"{row['tau']:>7} {row['lock_count']:>4}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="run the reference model on a case folder")
    parser.add_argument("case", type=Path)
    parser.add_argument("--trace", action="store_true", help="print the tracking iterations")
    args = parser.parse_args()

    result = run(*load_case(args.case))
    for offset, k, score in result.peaks:
        print(f"peak offset {offset:4d} bin {k} score {score}")
    if args.trace:
        print(format_trace(result))
    for beat in result.records:
        print(f"{beat:016X}")

    expect_file = args.case / "expect.hex"
    if expect_file.exists():
        expected = read_hex(expect_file)
        if expected != result.records:
            print("MISMATCH against expect.hex")
            return 1
        print("matches expect.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
