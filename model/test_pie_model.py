"""Short checks of the reference model (python3 -m unittest in model/)."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pie_model as model  # noqa: E402


class Arithmetic(unittest.TestCase):
    def test_round_ties_away_from_zero(self):
        self.assertEqual(model.round_q13(4096), 1)
        self.assertEqual(model.round_q13(4095), 0)
        self.assertEqual(model.round_q13(-4096), -1)
        self.assertEqual(model.round_q13(-4095), 0)
        self.assertEqual(model.round_q13(-4097), -1)
        self.assertEqual(model.round_q13(3 * 8192 + 4096), 4)

    def test_round_saturates(self):
        self.assertEqual(model.round_q13(1 << 35), 32767)
        self.assertEqual(model.round_q13(-(1 << 35)), -32768)
        with self.assertRaises(OverflowError):
            model.round_q13(1 << 39)

    def test_two_minus_saturates(self):
        m = model.identity()
        m[0][0] = (-32768, -32768)
        m[0][1] = (-32768, 5)
        t = model.two_minus(m)
        self.assertEqual(t[0][0], (32767, 32767))
        self.assertEqual(t[0][1], (32767, -5))
        self.assertEqual(t[1][1], (0x2000, 0))

    def test_conjugation_saturates(self):
        m = model.identity()
        m[2][3] = (100, -32768)
        h = model.conjugate_transpose(m)
        self.assertEqual(h[3][2], (100, 32767))

    def test_identity_is_fixed_point(self):
        i = model.identity()
        self.assertEqual(model.newton_schulz(i, model.two_minus(i), 3), i)

    def test_converges_to_inverse(self):
        rng = random.Random(5)
        g = model.identity()
        for r in range(16):
            for c in range(16):
                if r != c:
                    g[r][c] = (rng.randint(-400, 400), rng.randint(-400, 400))
        x = model.newton_schulz(g, model.two_minus(g), 3)
        product = model.multiply(g, x)
        for r in range(16):
            for c in range(16):
                real, imag = product[r][c]
                self.assertLessEqual(abs(real - (0x2000 if r == c else 0)), 8)
                self.assertLessEqual(abs(imag), 8)


class Packing(unittest.TestCase):
    def test_entry_layout(self):
        self.assertEqual(model.pack_entry((0x2000, -1)), 0x2000FFFF)
        self.assertEqual(model.unpack_entry(0x8000FFFF), (-32768, -1))

    def test_beat_round_trips(self):
        m = model.store_initial(9)
        self.assertEqual(model.from_stream_beats(model.stream_beats(m)), m)
        self.assertEqual(model.from_coef_beats(model.coef_beats(m)), m)
        beats = model.stream_beats(m)
        self.assertEqual(beats[9] & 0xFFFFFFFF, model.pack_entry(m[1][2]))
        self.assertEqual(beats[9] >> 32, model.pack_entry(m[1][3]))


class Framing(unittest.TestCase):
    def setUp(self):
        self.g = model.identity()

    def test_unconfigured_then_commit(self):
        beats = model.matrix_packet(4, self.g) + model.config_packet(2, False, False, 0, 7)
        beats += model.matrix_packet(4, self.g)
        statuses, commits = model.run_stream(beats)
        self.assertEqual(statuses, [model.status(model.STS_UNCONFIGURED, 4), 0x70000002])
        self.assertEqual([tone for tone, _, _ in commits], [4])

    def test_configuration_rejects(self):
        beats = model.config_packet(0, False, False, 0, 7) + model.config_packet(1, False, False, 8, 7)
        beats += model.config_packet(1, False, False, 0, 7, reserved=1 << 6)
        statuses, _ = model.run_stream(beats)
        self.assertEqual(statuses, [model.status(model.STS_CONFIG_BAD)] * 3)

    def test_short_preamble_and_bad_header(self):
        beats = model.config_packet(1, False, False, 0, 7)
        beats += model.preamble(8) + [model.header(model.TYPE_MATRIX, 1)] + model.stream_beats(self.g)
        beats += model.preamble() + [model.header(0x03, 1)] + [5, 6]
        beats += model.matrix_packet(9, self.g)
        statuses, commits = model.run_stream(beats)
        # 1 header and 128 payload beats, then 2 after the rejected header
        self.assertEqual(statuses, [0x70000001, model.status(model.STS_DISCARD, 129),
                                    model.status(model.STS_HEADER), model.status(model.STS_DISCARD, 2),
                                    model.status(model.STS_RANGE, 9)])
        self.assertEqual(commits, [])

    def test_discard_count_saturates(self):
        beats = [1] * 5000 + model.config_packet(1, False, False, 0, 7)
        statuses, _ = model.run_stream(beats)
        self.assertEqual(statuses[0], model.status(model.STS_DISCARD, 4095))


class WarmStart(unittest.TestCase):
    def test_stream_order_and_xh(self):
        rng = random.Random(3)
        g = [model.identity() for _ in range(2)]
        for m in g:
            m[0][1] = (rng.randint(-300, 300), rng.randint(-300, 300))
        beats = model.config_packet(2, True, True, 5, 6)
        for tone, m in ((5, g[0]), (5, g[1]), (6, g[0])):
            beats += model.matrix_packet(tone, m)
        _, commits = model.run_stream(beats)
        config = model.Config(model.config_beat(2, True, True, 5, 6))
        first = model.process_tone(g[0], config, model.store_initial(5))
        second = model.process_tone(g[1], config, first)
        word = model.commit_status(5, config)
        self.assertEqual(commits[0], (5, first, word))
        self.assertEqual(commits[1], (5, second, word))
        x = model.newton_schulz(g[1], model.conjugate_transpose(first), 2)
        self.assertEqual(second, model.conjugate_transpose(x))

    def test_saturated_result_in_xh(self):
        g = model.identity()
        g[0][1] = (-32768, 0x3000)
        g[1][0] = (-32768, 0x3000)
        x = model.newton_schulz(g, model.two_minus(g), 1)
        self.assertEqual(x[0][1][1], -32768)
        config = model.Config(model.config_beat(1, False, True, 0, 15))
        stored = model.process_tone(g, config, None)
        self.assertEqual(stored[1][0][1], 32767)


class CommitStatus(unittest.TestCase):
    def test_fields(self):
        config = model.Config(model.config_beat(15, False, True, 0, 4095))
        self.assertEqual(model.commit_status(0xABC, config), 0x1002FABC)
        config = model.Config(model.config_beat(1, True, False, 0, 4095))
        self.assertEqual(model.commit_status(7, config), 0x10011007)

    def test_configuration_of_the_header(self):
        g = model.identity()
        beats = model.config_packet(15, True, False, 0, 7) + model.config_packet(2, False, True, 0, 7)
        beats += model.matrix_packet(3, g)
        # rejected, so the tone after it keeps the one in force
        beats += model.config_packet(0, True, True, 0, 7)
        beats += model.matrix_packet(4, g)
        beats += model.config_packet(1, True, True, 0, 7)
        beats += model.matrix_packet(5, g)
        _, commits = model.run_stream(beats)
        self.assertEqual([word for _, _, word in commits], [0x10022003, 0x10022004, 0x10031005])


class ConfigStatus(unittest.TestCase):
    def test_fields(self):
        config = model.Config(model.config_beat(15, False, True, 0, 4095))
        self.assertEqual(model.config_status(config), 0x7000002F)
        config = model.Config(model.config_beat(1, True, False, 7, 7))
        self.assertEqual(model.config_status(config), 0x70000011)

    def test_every_configuration(self):
        beats = []
        expected = []
        for iterations in range(1, 16):
            for warm_start in (False, True):
                for store_xh in (False, True):
                    beats += model.config_packet(iterations, warm_start, store_xh, 0, 7)
                    expected.append(0x70000000 | (store_xh << 5) | (warm_start << 4) | iterations)
        statuses, _ = model.run_stream(beats)
        self.assertEqual(statuses, expected)

    def test_rejects_stay_zero(self):
        beats = model.config_packet(0, True, True, 0, 7) + model.config_packet(9, True, True, 8, 7)
        beats += model.config_packet(9, True, True, 0, 7, reserved=1 << 6)
        beats += model.config_packet(9, True, True, 0, 7, reserved=1 << 63)
        statuses, _ = model.run_stream(beats)
        self.assertEqual(statuses, [model.status(model.STS_CONFIG_BAD)] * 4)


if __name__ == "__main__":
    unittest.main()
