import cmath
import math
import os
import random
import unittest

import float_check
import gen_vectors
import timpani_model as tm

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPO, "tests", "cases")

# LOG2 against log2: low by at most 0.0023, high by at most 0.00012
LOG2_LOW = 0.0023
LOG2_HIGH = 0.00012


def random_entries(rng, low=-32768, high=32767):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(tm.ENTRIES_PER_SUBBAND)]


def first_maximum(candidates):
    best = max(candidate.metric for candidate in candidates)
    return next(candidate for candidate in candidates if candidate.metric == best)


class Log2Tests(unittest.TestCase):

    def test_table(self):
        for k in range(17):
            self.assertEqual(tm.LOG2_TABLE[k], round(4096 * math.log2(1 + k / 16)), k)

    def test_powers_of_two(self):
        for e in range(54):
            self.assertEqual(tm.log2_fixed(1 << e), 4096 * e)

    def test_error_bound(self):
        worst_low = 0.0
        worst_high = 0.0
        samples = list(range(1, 1 << 16))
        for e in (20, 37, 53):
            for f in range(1024):
                start = (1 << e) + ((f << e) >> 10)
                samples.extend((start, start + ((1 << e) >> 11), start + ((1 << e) >> 10) - 1))
        for x in samples:
            error = math.log2(x) - tm.log2_fixed(x) / 4096
            worst_low = max(worst_low, error)
            worst_high = max(worst_high, -error)
        self.assertLess(worst_low, LOG2_LOW)
        self.assertLess(worst_high, LOG2_HIGH)

    def test_monotonic(self):
        previous = 0
        for x in range(1, 1 << 15):
            value = tm.log2_fixed(x)
            self.assertGreaterEqual(value, previous, x)
            previous = value

    def test_range(self):
        self.assertLess(tm.log2_fixed((1 << 54) - 1), 1 << 18)
        with self.assertRaises(tm.WidthError):
            tm.log2_fixed(0)
        with self.assertRaises(tm.WidthError):
            tm.log2_fixed(1 << 54)


class RotationTests(unittest.TestCase):

    def setUp(self):
        rng = random.Random(11)
        corners = [(re, im) for re in (-32768, 0, 32767) for im in (-32768, 0, 32767)]
        halfway = [(8192, 0), (0, 8192), (-8192, 16384)]
        self.values = corners + halfway + [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(400)]

    def test_twiddles(self):
        for m in range(16):
            self.assertEqual(tm.COS[m], round(16384 * math.cos(2 * math.pi * m / 16)))
            self.assertEqual(tm.SIN[m], round(16384 * math.sin(2 * math.pi * m / 16)))

    def test_quarter_turns_exact(self):
        for x in self.values:
            for k in range(4):
                self.assertEqual(tm.rot(x, 4 * k), tm.quarter_turn(x, k))

    def test_close_to_exact_product(self):
        for m in range(16):
            for x in self.values:
                exact = complex(*x) * cmath.exp(2j * math.pi * m / 16)
                bound = 0.5 + (abs(x[0]) + abs(x[1])) * 0.5 / 16384
                y = tm.rot(x, m)
                self.assertLessEqual(abs(y[0] - exact.real), bound, (x, m))
                self.assertLessEqual(abs(y[1] - exact.imag), bound, (x, m))

    def test_bound(self):
        largest = max(max(abs(c) for c in tm.rot(x, m)) for x in self.values for m in range(16))
        self.assertLessEqual(largest, 46341)

    def test_rounding_not_symmetric(self):
        # a rounding tie goes up, so rot(x, m + 4) and j rot(x, m) can differ by one
        differs = any(tm.rot(x, m + 4) != tm.quarter_turn(tm.rot(x, m), 1)
                      for x in self.values for m in (1, 2, 3))
        self.assertTrue(differs)


class GramTests(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(22)
        self.entries = random_entries(self.rng)

    def test_hermitian(self):
        for beam in (0, 3, 10):
            grams = tm.block_grams(self.entries, beam)
            for name, sets in (("(l,l)", [grams.same]), ("(l',l')", grams.offset)):
                for q, blocks in enumerate(sets):
                    for i in range(tm.BLOCKS):
                        self.assertEqual(blocks[i][i][1], 0, (beam, name, q, i))
                        for j in range(tm.BLOCKS):
                            re, im = blocks[j][i]
                            self.assertEqual(blocks[i][j], (re, -im), (beam, name, q, i, j))

    def test_against_float_projection(self):
        matrix = float_check.covariance(self.entries)
        for beam in (1, 6):
            grams = tm.block_grams(self.entries, beam)
            for q in range(4):
                other = (beam + 4 * q) % 16
                v = [cmath.exp(2j * math.pi * beam * k / 16) for k in range(4)]
                w = [cmath.exp(2j * math.pi * other * k / 16) for k in range(4)]
                for i in range(tm.BLOCKS):
                    for j in range(tm.BLOCKS):
                        cross = sum(v[a].conjugate() * matrix[4 * i + a, 4 * j + b] * w[b]
                                    for a in range(4) for b in range(4))
                        self.assertLessEqual(abs(complex(*grams.cross[q][i][j]) - cross), 16 * 1.5)

    def test_quadratic_forms(self):
        term = [(self.rng.randint(-9999, 9999), self.rng.randint(-9999, 9999)) for _ in range(16)]
        hd = [self.rng.randint(-9999, 9999) for _ in range(4)]
        hu = [(self.rng.randint(-9999, 9999), self.rng.randint(-9999, 9999)) for _ in range(6)]
        full = [[None] * 4 for _ in range(4)]
        for g in range(4):
            full[g][g] = (hd[g], 0)
        for (g, g2), value in zip(tm.PANEL_PAIRS, hu):
            full[g][g2] = value
            full[g2][g] = (value[0], -value[1])
        flat_full = [full[g][g2] for g in range(4) for g2 in range(4)]
        for h in range(tm.NUM_HYPOTHESES):
            p = tm.panel_phases(h)
            expected = [0, 0]
            for g in range(4):
                for g2 in range(4):
                    re, im = tm.quarter_turn(term[4 * g + g2], p[g2] - p[g])
                    expected[0] += re
                    expected[1] += im
            self.assertEqual(tm.quad_form(term, h), tuple(expected))
            self.assertEqual(tm.hermitian_form(hd, hu, h), tm.quad_form(flat_full, h)[0])
            self.assertEqual(tm.quad_form(flat_full, h)[1], 0)

    def test_register_layout(self):
        grams = tm.block_grams(self.entries, 5)
        terms = tm.pass_terms(grams, 2, 1)
        vector = tm.gram_vector(terms)
        self.assertEqual(len(vector), tm.GRAM_TERMS)
        self.assertEqual(len(tm.gram_vector(tm.pass_terms(grams, 1))), 48)
        for g in range(4):
            self.assertEqual(vector[tm.HD_BASE + g], terms.Hd[g])
            self.assertEqual(vector[tm.HD2_BASE + g], terms.Hd2[g])
        for pair in range(6):
            self.assertEqual(tuple(vector[tm.HU_BASE + 2 * pair:tm.HU_BASE + 2 * pair + 2]), terms.Hu[pair])
            self.assertEqual(tuple(vector[tm.HU2_BASE + 2 * pair:tm.HU2_BASE + 2 * pair + 2]), terms.Hu2[pair])
        for index in range(16):
            for base, name in ((tm.X_BASE, "X"), (tm.X2_BASE, "X2"), (tm.D_BASE, "D"),
                               (tm.C01_BASE, "C01"), (tm.C10_BASE, "C10")):
                self.assertEqual(tuple(vector[base + 2 * index:base + 2 * index + 2]),
                                 getattr(terms, name)[index])

    def test_width_assertion(self):
        with self.assertRaises(tm.WidthError):
            tm.fit(1 << 21, tm.GRAM_W, "Gram term")
        tm.fit((1 << 21) - 1, tm.GRAM_W, "Gram term")
        tm.fit(-(1 << 21), tm.GRAM_W, "Gram term")


class FullScaleTests(unittest.TestCase):

    def largest_gram(self, subbands, beams):
        largest = 0
        for entries in subbands:
            for beam in beams:
                grams = tm.block_grams(entries, beam)
                for q in range(4):
                    largest = max(largest, max(abs(v) for v in tm.gram_vector(tm.pass_terms(grams, 2, q))))
        return largest

    def test_aligned_channel_every_beam(self):
        for beam in range(16):
            entries = gen_vectors.aligned_channel(beam)
            self.assertTrue(all(max(abs(re), abs(im)) <= 32767 for re, im in entries))
            for noise in (1, 256, 65535):
                result = tm.search([entries], tm.Config(1, 0xFFFF, 3, noise))
                self.assertEqual(result.kept[0], beam)
                self.assertEqual(result.best.beam, beam)

                # At noise 1 the rounding residual of the odd beams' channel lifts rank 2.
                if noise > 1:
                    self.assertEqual((result.best.rank, result.best.h, result.best.cophase), (1, 0, 0))

    def test_aligned_channel_gram_range(self):
        self.assertEqual(self.largest_gram([gen_vectors.aligned_channel(6)], [6]), 1048544)

    def test_extremes(self):
        extremes = [gen_vectors.greedy_extreme(2), gen_vectors.constant_entries(-32768, -32768),
                    gen_vectors.checkerboard()]
        largest = self.largest_gram(extremes, range(16))
        self.assertLess(largest, 1 << 21)
        self.assertGreater(largest, 1 << 20)
        for noise in (1, 65535):
            word0, word1 = tm.run_request(tm.Config(3, 0xFFFF, 3, noise), tm.beats_from_subbands(extremes))
            self.assertEqual((word1 >> 18) & 1, 1)


class TieTests(unittest.TestCase):

    def test_panel_tie(self):
        rng = random.Random(33)
        entries = gen_vectors.sparse_channel(rng, range(4), panels=(0, 1), panel_phase=[1, -1j, 1, 1])
        result = tm.search([entries], tm.Config(1, 0xFFFF, 3, 256), keep_candidates=True)
        tied = [c for c in result.candidates if c.metric == result.best.metric]
        self.assertGreaterEqual(len(tied), 16)
        self.assertIs(result.best, tied[0])
        self.assertEqual(result.best.h >> 2, 0)

    def test_beam_tie(self):
        rng = random.Random(34)
        entries = gen_vectors.sparse_channel(rng, (0, 2))
        result = tm.search([entries], tm.Config(1, 0xFFFF, 3, 256), keep_candidates=True)
        for beam in range(8):
            self.assertEqual(result.powers[beam], result.powers[beam + 8])
        self.assertLess(result.kept.index(min(result.kept)), 2)
        self.assertIs(result.best, first_maximum(result.candidates))
        self.assertLess(result.best.beam, 8)

    def test_no_signal(self):
        word0, word1 = tm.run_request(tm.Config(1, 0xFFFF, 3, 256),
                                      tm.beats_from_subbands([gen_vectors.constant_entries(0, 0)]))
        self.assertEqual(word0, 0)
        self.assertEqual(word1 & 0x1FFF, 0)
        self.assertEqual((word1 >> 18) & 1, 1)

    def test_first_maximum_wins(self):
        rng = random.Random(35)
        for _ in range(3):
            subbands = gen_vectors.random_channel(rng, 2)
            result = tm.search(subbands, tm.Config(2, 0xFFFF, 3, rng.randint(1, 4000)), keep_candidates=True)
            self.assertIs(result.best, first_maximum(result.candidates))


class RequestTests(unittest.TestCase):

    def setUp(self):
        rng = random.Random(44)
        self.subband = gen_vectors.channel_covariances(rng, 1, clusters=2)[0]
        self.datas = tm.beats_from_subbands([self.subband])

    def assert_error(self, config, datas, code, number=7):
        word0, word1 = tm.run_request(config, datas, number)
        self.assertEqual(word0, 0)
        self.assertEqual(word1 & 0x1FFF, 0)
        self.assertEqual((word1 >> 13) & 31, config.num_subbands & 31)
        self.assertEqual((word1 >> 18) & 1, 0)
        self.assertEqual((word1 >> 19) & 7, code)
        self.assertEqual(word1 >> 32, number)
        self.assertEqual((word1 >> 22) & 0x3FF, 0)

    def test_codes(self):
        self.assert_error(tm.Config(0, 0xFFFF, 3, 256), self.datas, tm.CODE_COUNT)
        self.assert_error(tm.Config(19, 0xFFFF, 3, 256), self.datas, tm.CODE_COUNT)
        self.assert_error(tm.Config(31, 0xFFFF, 3, 256), self.datas[:3], tm.CODE_COUNT)
        self.assert_error(tm.Config(1, 0xFFFF, 3, 0), self.datas, tm.CODE_NOISE)
        self.assert_error(tm.Config(1, 0xFFFF, 3, 256), self.datas[:131], tm.CODE_MISMATCH)
        self.assert_error(tm.Config(1, 0xFFFF, 3, 256), self.datas + self.datas[:1], tm.CODE_MISMATCH)
        self.assert_error(tm.Config(1, 0x0000, 3, 256), self.datas, tm.CODE_NONE)
        self.assert_error(tm.Config(1, 0xFFFF, 0, 256), self.datas, tm.CODE_NONE)

    def test_precedence(self):
        self.assert_error(tm.Config(0, 0xFFFF, 3, 0), self.datas[:5], tm.CODE_COUNT)
        self.assert_error(tm.Config(1, 0xFFFF, 3, 0), self.datas[:5], tm.CODE_NOISE)
        self.assert_error(tm.Config(1, 0x0000, 0, 256), self.datas[:5], tm.CODE_MISMATCH)
        self.assert_error(tm.Config(1, 0x0000, 0, 0), self.datas, tm.CODE_NOISE)

    def test_valid_report(self):
        word0, word1 = tm.run_request(tm.Config(1, 0xFFFF, 3, 256), self.datas, 0xBEEF)
        self.assertEqual((word1 >> 18) & 1, 1)
        self.assertEqual((word1 >> 19) & 7, 0)
        self.assertEqual((word1 >> 13) & 31, 1)
        self.assertEqual(word1 >> 32, 0xBEEF)
        self.assertEqual(word0 >> 30, 0)

    def test_rank_two_single_beam(self):
        # q = 0 gives l' = l, so rank 2 always has a pass on an allowed beam
        word0, word1 = tm.run_request(tm.Config(1, 1 << 9, 2, 256), self.datas)
        fields = tm.decode_report(word0, word1)
        self.assertEqual((fields["code"], fields["rank"], fields["beam"], fields["q"]), (0, 2, 9, 0))

    def test_stream_after_mismatch(self):
        config = tm.Config(1, 0xFFFF, 3, 256)
        stream = [(0, data) for data in self.datas[:-1]] + [(0, self.datas[-1]), (1, self.datas[0])]
        stream += [(int(i == len(self.datas) - 1), data) for i, data in enumerate(self.datas)]
        reports = tm.run_stream([config, config], stream, first_request=3)
        self.assertEqual((reports[0][1] >> 19) & 7, tm.CODE_MISMATCH)
        self.assertEqual(reports[1], tm.run_request(config, self.datas, 4))
        with self.assertRaises(ValueError):
            tm.split_requests([(0, 0)])

    def test_packing(self):
        self.assertEqual(tm.subbands_from_beats(self.datas)[0], self.subband)
        config = tm.Config(17, 0x5A5A, 2, 0xFFFF)
        self.assertEqual(tm.Config.from_word(config.word(2244)), (config, 2244))

    def test_diagonal_q_ignored(self):
        noisy = [(re, 1000 * row - 16000) if row == col else (re, im)
                 for (row, col), (re, im) in zip(tm.ENTRY_POSITIONS, self.subband)]
        config = tm.Config(1, 0xFFFF, 3, 256)
        self.assertEqual(tm.run_request(config, tm.beats_from_subbands([noisy])),
                         tm.run_request(config, self.datas))


class VectorTests(unittest.TestCase):

    def test_committed_vectors(self):
        total = 0
        for name, build in gen_vectors.CASES.items():
            files, _ = build().files()
            for filename, text in files.items():
                path = os.path.join(CASES_DIR, name, filename)
                with open(path) as handle:
                    committed = handle.read()
                self.assertTrue(committed.startswith(gen_vectors.HEADER), path)
                self.assertEqual(committed, text, f"{path} differs from the model")
                total += len(committed)
        self.assertLess(total, 5 << 20)

    def test_float_check(self):
        folders = sorted(os.path.join(CASES_DIR, name) for name in gen_vectors.CASES)
        rows = []
        for folder in folders:
            rows.extend(float_check.check_case(folder))
        self.assertGreater(len(rows), 40)
        for row in rows:
            self.assertLessEqual(row["gap"], float_check.TOLERANCE, row)

    def test_float_check_catches_wrong_winner(self):
        requests, beats, reports = tm.read_case(os.path.join(CASES_DIR, "workload"))
        config, _ = requests[0]
        datas = tm.split_requests(beats)[0]
        word0, word1 = reports[0]
        wrong = word1 ^ (1 << 7)
        self.assertGreater(float_check.check_request(config, datas, (word0, wrong))["gap"],
                           float_check.TOLERANCE)


if __name__ == "__main__":
    unittest.main()
