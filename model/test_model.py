import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ivanhoe_model as model  # noqa: E402

DEFAULT_REGS = [0x08000000, 0, 0, 576, 1152, 1728, 0x001F0130, 0x00080010, 0]


class Registers(unittest.TestCase):
    def test_id(self):
        self.assertEqual(model.id_value(32), 0x1A7E_0220)
        self.assertEqual(model.id_value(12, revision=0x01), 0x1A7E_010C)

    def test_dropped_saturates(self):
        full = 0xFFFF_FFFF
        self.assertEqual(model.dropped_after(full - 1, 1), full)
        self.assertEqual(model.dropped_after(full - 1, 5), full)
        self.assertEqual(model.dropped_after(full, 1), full)
        self.assertEqual(model.dropped_after(14, 3, width=4), 15)
        self.assertEqual(model.dropped_after(full, 1, saturating=False), 0)


class Rounding(unittest.TestCase):
    def test_rhe(self):
        cases = {(-10, 2): -2, (-7, 2): -2, (-6, 2): -2, (-3, 2): -1, (-2, 2): 0, (-1, 2): 0,
                 (2, 2): 0, (3, 2): 1, (6, 2): 2, (7, 2): 2, (10, 2): 2, (5, 1): 2, (7, 1): 4,
                 (-5, 1): -2, (-7, 1): -4, (256, 9): 0, (257, 9): 1, (768, 9): 2, (-256, 9): 0,
                 (-768, 9): -2, (-769, 9): -2, (-767, 9): -1}
        for (x, k), want in cases.items():
            self.assertEqual(model.rhe(x, k), want, f"rhe({x}, {k})")
            self.assertEqual(int(model.rhe(np.array([x]), k)[0]), want, f"rhe({x}, {k}) on arrays")

    def test_asr_and_div(self):
        self.assertEqual([model.asr(x, 4) for x in (15, 16, -1, -16, -17)], [0, 1, -1, -1, -2])
        self.assertEqual([model.div(a, 2) for a in (7, -7, -8, 1, -1)], [3, -3, -4, 0, 0])
        self.assertEqual(model.div(-24576, 320), -76)

    def test_capture(self):
        cases = {0: 0, 7: 0, 8: 1, 23: 1, 24: 2, 40: 3, -7: 0, -8: -1, -24: -2, -40: -3,
                 2031: 127, 2039: 127, 2040: 127, 2047: 127, -2031: -127, -2040: -128,
                 -2047: -128, -2048: -128}
        got = model.capture(np.array(list(cases)))
        self.assertEqual(got.tolist(), list(cases.values()))

    def test_tdata_fields(self):
        word = 0xF800_A7FF
        i, q = model.tdata_to_samples(np.array([word]))
        self.assertEqual((int(i[0]), int(q[0])), (2047, -2048))


class SineTable(unittest.TestCase):
    def test_endpoints(self):
        s = model.SINE
        self.assertEqual((s[0], s[128], s[256], s[512], s[768]), (0, 362, 511, 0, -511))
        self.assertEqual((model.COSINE[0], model.COSINE[256], model.COSINE[512]), (511, 0, -511))

    def test_quarter_wave_symmetry(self):
        s = model.SINE
        for a in range(257):
            self.assertEqual(s[(512 - a) % 1024], s[a], f"a = {a}")
        for a in range(512):
            self.assertEqual(s[a + 512], -s[a], f"a = {a}")


class Derotation(unittest.TestCase):
    def test_against_loop(self):
        rng = np.random.default_rng(3)
        xi = rng.integers(-128, 128, 300)
        xq = rng.integers(-128, 128, 300)
        freq = 0x9A3C17
        yi, yq, _ = model.derotate(xi, xq, freq)
        for m in range(300):
            a = ((freq * m) % (1 << 24)) >> 14
            s = int(model.SINE[a])
            c = int(model.SINE[(a + 256) % 1024])
            want_i = min(max(model.rhe(int(xi[m]) * c + int(xq[m]) * s, 9), -128), 127)
            want_q = min(max(model.rhe(int(xq[m]) * c - int(xi[m]) * s, 9), -128), 127)
            self.assertEqual((int(yi[m]), int(yq[m])), (want_i, want_q), f"m = {m}")

    def test_zero_frequency_is_identity(self):
        x = np.arange(-128, 128)
        yi, yq, saturated = model.derotate(x, x[::-1], 0)
        self.assertEqual(yi.tolist(), x.tolist())
        self.assertEqual(yq.tolist(), x[::-1].tolist())
        self.assertEqual(saturated, 0)

    def test_saturation_at_45_degrees(self):
        yi, yq, saturated = model.derotate(np.array([127, 127]), np.array([127, 127]), 1 << 21)
        self.assertEqual((int(yi[1]), int(yq[1]), saturated), (127, 0, 1))


class Correlation(unittest.TestCase):
    def test_against_loop(self):
        rng = np.random.default_rng(11)
        lanes = 40
        yi = rng.integers(-128, 128, lanes + 255)
        yq = rng.integers(-128, 128, lanes + 255)
        ci = rng.integers(-8, 8, 256)
        cq = rng.integers(-8, 8, 256)
        partials = model.correlate(yi, yq, ci, cq, np.arange(lanes))
        for o in range(lanes):
            for s in range(8):
                acc_i = acc_q = 0
                for n in range(32 * s, 32 * s + 32):
                    y_i, y_q = int(yi[o + n]), int(yq[o + n])
                    c_i, c_q = int(ci[n]), int(cq[n])
                    acc_i += y_i * c_i + y_q * c_q
                    acc_q += y_q * c_i - y_i * c_q
                want = (model.rhe(acc_i, 2), model.rhe(acc_q, 2))
                self.assertEqual(tuple(int(v) for v in partials[o, s]), want, f"offset {o} segment {s}")

    def test_extreme_partial(self):
        y = np.full(256, -128)
        c = np.full(256, -8)
        partials = model.correlate(y, y, c, c, [0])
        self.assertEqual(partials[0, 0].tolist(), [16384, 0])

    def test_dft_against_loop(self):
        rng = np.random.default_rng(12)
        partials = rng.integers(-32768, 32768, (20, 8, 2))
        cos = [32767, 23170, 0, -23170, -32767, -23170, 0, 23170]
        sin = [cos[(m + 6) % 8] for m in range(8)]
        y, power = model.dft(partials)
        for lane in range(20):
            for k in range(8):
                xi = xq = 0
                for s in range(8):
                    m = s * k % 8
                    pi, pq = int(partials[lane, s, 0]), int(partials[lane, s, 1])
                    xi += pi * cos[m] + pq * sin[m]
                    xq += pq * cos[m] - pi * sin[m]
                yi, yq = model.rhe(xi, 18), model.rhe(xq, 18)
                self.assertEqual((int(y[lane, k, 0]), int(y[lane, k, 1])), (yi, yq))
                self.assertEqual(int(power[lane, k]), (yi * yi + yq * yq) >> 2)


class PeakSearch(unittest.TestCase):
    def test_order(self):
        scores = np.zeros((3, 8), dtype=np.int64)
        scores[2, 1] = scores[1, 6] = 50
        scores[0, 3] = 40
        self.assertEqual(model.find_peaks(scores), [(1, 6, 50), (2, 1, 50), (0, 3, 40), (0, 0, 0)])
        self.assertEqual(model.find_peaks(np.zeros((1, 8), dtype=np.int64)),
                         [(0, 0, 0), (0, 1, 0), (0, 2, 0), (0, 3, 0)])

    def test_offsets_beyond_window_ignored(self):
        regs = list(DEFAULT_REGS)
        regs[0] = 5 << 16
        rng = np.random.default_rng(5)
        replica = rng.integers(0, 1 << 32, 256)
        beats = np.zeros((4, model.SLOT_SAMPLES), dtype=np.int64)
        ci, cq = model.replica_taps(replica, 0)
        beats[0, 7:263] = ((ci * 100) & 0xFFF) | (((cq * 100) & 0xFFF) << 16)
        result = model.run(regs, replica, beats, lanes=32)
        self.assertTrue(all(offset < 5 for offset, _, _ in result.peaks))
        self.assertEqual(result.partials.shape, (1, 32, 8, 2))


class Records(unittest.TestCase):
    def test_start_record(self):
        regs = list(DEFAULT_REGS)
        regs[0] = (1000 << 16) | (16 << 8) | (2 << 2) | 3
        regs[1] = 0x123456
        cfg = model.Config.from_registers(regs)
        self.assertEqual(model.start_beat(cfg), 0x100E103E80123456)
        self.assertEqual(model.start_beat(cfg, seq=0xA5), 0x1A5E103E80123456)

    def test_result_record(self):
        peaks = [(0, 0, 1), (1, 1, 2), (1234, 5, 0xDEADBEEF), (2047, 7, 0)]
        beats = model.result_beats(0xA5, 0x12345678, peaks, True, 0xABCDE, 0x654321, -1, -256)
        self.assertEqual(beats[0], 0x2A50000012345678)
        self.assertEqual(beats[3], 0x38002CD2DEADBEEF)
        self.assertEqual(beats[4], 0x3C003FFF00000000)
        self.assertEqual(beats[5], 0x48000ABCDE654321)
        self.assertEqual(beats[6], 0x5000FFFFFFFFFF00)

    def test_reset_values(self):
        cfg = model.Config.from_registers(DEFAULT_REGS)
        self.assertEqual((cfg.bursts, cfg.replica, cfg.track_iters, cfg.window), (1, 0, 0, 2048))
        self.assertEqual((cfg.kf1, cfg.kf2, cfg.kt, cfg.ka), (0, 3, 1, 31))
        self.assertEqual((cfg.lock_t, cfg.lock_f), (16, 2048))
        self.assertEqual(cfg.slot_words, 576)
        self.assertIsNone(cfg.refusal())

    def test_refusals(self):
        for acq_cfg, base in ((0, 0), (2049 << 16, 0), (2048 << 16, 1985), ((2 << 16) | (1 << 8), 0)):
            regs = list(DEFAULT_REGS)
            regs[0], regs[2] = acq_cfg, base
            self.assertIsNotNone(model.Config.from_registers(regs).refusal(), hex(acq_cfg))
        regs = list(DEFAULT_REGS)
        regs[2] = 1984
        self.assertIsNone(model.Config.from_registers(regs).refusal())


class Tracking(unittest.TestCase):
    def setUp(self):
        regs = list(DEFAULT_REGS)
        regs[0] = 256 << 16
        self.cfg = model.Config.from_registers(regs)
        self.early = np.array([[30, 0]] * 8)
        self.late = np.array([[60, 0]] * 8)
        self.prompt = np.array([[100, 10 * s] for s in range(8)])

    def test_hand_worked_step(self):
        # p_E = 57600, p_P = 718400, p_L = 230400, so e_t = 44236800 / 1006400 = 43.9 -> 43
        # T = 5 at tau 1280, so d_t = 43 and tau moves by asr(43, 1) = 21
        # Z = (81200, 7000), so e_f = 458752000 / 81200 = 5649.6 -> 5649
        state, detail = model.tracking_step(self.cfg, (0x10, 0, 1280, 0), 5, self.early, self.prompt, self.late)
        self.assertEqual((detail["p_early"], detail["p_prompt"], detail["p_late"]), (57600, 718400, 230400))
        self.assertEqual((detail["e_t"], detail["d_t"]), (43, 43))
        self.assertEqual((detail["z_i"], detail["z_q"], detail["e_f"]), (81200, 7000, 5649))
        self.assertEqual(state, (0x18E3, 706, 1301, 0))

    def test_hand_worked_mirror(self):
        # the negative errors round differently in div and in asr
        prompt = self.prompt * np.array([1, -1])
        state, detail = model.tracking_step(self.cfg, (0x10, 0, 1280, 0), 5, self.late, prompt, self.early)
        self.assertEqual((detail["e_t"], detail["d_t"], detail["e_f"]), (-43, -43, -5649))
        self.assertEqual(state, (0xFFE73C, -707, 1258, 0))

    def test_error_against_fraction(self):
        # the timing error counts from the integer offset of the pass, so a steady tau needs no error
        small = np.array([[1, 0]] * 8)
        flat = np.array([[100, 0]] * 8)
        _, detail = model.tracking_step(self.cfg, (0, 0, 1280 + 40, 0), 5, small, flat, small)
        self.assertEqual((detail["e_t"], detail["d_t"]), (0, -40))

    def test_base_and_lane(self):
        self.assertEqual(model.tracking_base(self.cfg, 1280), (5, 4, 0))
        self.assertEqual(model.tracking_base(self.cfg, 1280 + 127), (5, 4, 0))
        self.assertEqual(model.tracking_base(self.cfg, 1280 + 128), (6, 4, 1))
        self.assertEqual(model.tracking_base(self.cfg, 0), (1, 0, 0))
        self.assertEqual(model.tracking_base(self.cfg, 256 * 255), (254, 252, 1))

    def test_frequency_error_cases(self):
        flat = np.array([[100, 0]] * 8)
        step = lambda prompt: model.tracking_step(self.cfg, (0, 0, 1280, 0), 5, flat, prompt, flat)[1]["e_f"]
        quarter = np.array([[[100, 0], [0, 100], [-100, 0], [0, -100]][s % 4] for s in range(8)])
        half = np.array([[100 * (-1) ** s, 0] for s in range(8)])
        self.assertEqual(step(flat), 0)
        self.assertEqual(step(quarter), 1 << 20)
        self.assertEqual(step(quarter * np.array([1, -1])), -(1 << 20))
        self.assertEqual(step(half), 0)
        steep = np.array([[1, 200 * (s % 2)] for s in range(8)])
        self.assertEqual(step(steep), 1 << 20)

    def test_lock_count_and_clamps(self):
        small = np.array([[1, 0]] * 8)
        flat = np.array([[100, 0]] * 8)
        state = (0, 0, 1280, 3)
        state, _ = model.tracking_step(self.cfg, state, 5, small, flat, small)
        self.assertEqual(state[3], 4)
        state, _ = model.tracking_step(self.cfg, state, 5, small, flat, small)
        self.assertEqual(state[3], 4)

        # a prompt no stronger than early or late is no lock
        state, detail = model.tracking_step(self.cfg, (0, 0, 1280, 3), 5, flat, flat, flat)
        self.assertEqual((detail["d_t"], state[3]), (0, 0))

        regs = list(DEFAULT_REGS)
        regs[0] = 256 << 16
        regs[6] = 0x130
        cfg = model.Config.from_registers(regs)
        top = 256 * 255
        state, _ = model.tracking_step(cfg, (0, 1000, top - 10, 0), 254, small, flat, small)
        self.assertEqual(state[2], top)
        state, _ = model.tracking_step(cfg, (0, -1000, 10, 0), 1, small, flat, small)
        self.assertEqual(state[2], 0)

        quarter = np.array([[[100, 0], [0, 100], [-100, 0], [0, -100]][s % 4] for s in range(8)])
        state, _ = model.tracking_step(self.cfg, (0, (1 << 23) - 5, 0, 0), 1, flat, quarter, flat)
        self.assertEqual(state[1], (1 << 23) - 1)

    def test_silence_never_locks(self):
        # both errors read 0 on an all-zero burst, and the prompt-power condition keeps the lock off
        regs = list(DEFAULT_REGS)
        regs[0] = (64 << 16) | (4 << 8)
        beats = np.zeros((4, model.SLOT_SAMPLES), dtype=np.int64)
        result = model.run(regs, np.zeros(256, dtype=np.int64), beats)
        self.assertEqual(result.peaks, [(0, 0, 0), (0, 1, 0), (0, 2, 0), (0, 3, 0)])
        self.assertEqual([row["lock_count"] for row in result.trace], [0, 0, 0, 0])
        self.assertEqual(result.records[6] >> 59, 0x4 << 1)

    def test_aiding_term(self):
        flat = np.array([[100, 0]] * 8)
        for ka, want in ((23, 1279), (24, 1280), (31, 1280), (2, 1280 - 25)):
            regs = list(DEFAULT_REGS)
            regs[0] = 256 << 16
            regs[6] = (ka << 16) | 0x130
            cfg = model.Config.from_registers(regs)
            state, detail = model.tracking_step(cfg, (0, -100, 1280, 0), 5, flat, flat, flat)
            self.assertEqual(state[2], want, f"KA = {ka}")


if __name__ == "__main__":
    unittest.main()
