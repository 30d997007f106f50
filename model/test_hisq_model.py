import collections
import random
import unittest

import numpy as np

import gen_cases
import hisq_model as model
import stalls

LINKS = model.Links(0x2B7E1516, 0)
ONE = 16384
IDENTITY = tuple(tuple((ONE, 0) if row == column else (0, 0) for row in range(3)) for column in range(3))


def random_field(generator, low, high, zero_share=0.0):
    field = []
    for _ in range(model.WORDS):
        if generator.random() < zero_share:
            field.append(model.ZERO_WORD)
        else:
            field.append((tuple(generator.randint(-32768, 32767) for _ in range(6)), generator.randint(low, high)))
    return field


def complex_field(field):
    values = np.array([model.word_value(word) for word in field])
    return values[:, 0::2] + 1j * values[:, 1::2]


class LatticeTest(unittest.TestCase):
    def test_word_index_and_parity(self):
        for site in range(model.SITES):
            odd = model.site_parity(site)
            self.assertEqual(model.site_of_word(model.word_of_site(site), odd), site)

    def test_bank_and_address(self):
        seen = collections.Counter()
        for word in range(model.WORDS):
            bank = model.bank_of_word(word)
            address = model.address_of_word(word)
            self.assertEqual(model.word_at(bank, address), word)
            seen[(bank, address)] += 1
        self.assertEqual(len(seen), model.WORDS)
        for start in range(0, model.WORDS, 4):
            self.assertEqual({model.bank_of_word(start + step) for step in range(4)}, {0, 1, 2, 3})

    def test_neighbors_cover_every_bank(self):
        for site in range(model.SITES):
            banks = {model.bank_of_word(model.word_of_site(model.hop_neighbor(site, hop)[0])) for hop in range(16)}
            self.assertEqual(banks, {0, 1, 2, 3})

    def test_hop_order(self):
        self.assertEqual([model.hop_direction(hop) for hop in range(16)], [0, 0, 1, 1, 2, 2, 3, 3] * 2)
        self.assertEqual([model.hop_distance(hop) for hop in range(16)], [1] * 8 + [3] * 8)
        neighbor, outside = model.hop_neighbor(model.site_index(7, 0, 0, 3), 0)
        self.assertEqual((neighbor, outside), (model.site_index(0, 0, 0, 3), True))
        neighbor, outside = model.hop_neighbor(model.site_index(1, 2, 3, 2), 15)
        self.assertEqual((neighbor, outside), (model.site_index(1, 2, 3, 3), True))
        neighbor, outside = model.hop_neighbor(model.site_index(1, 2, 3, 2), 11)
        self.assertEqual((neighbor, outside), (model.site_index(1, 7, 3, 2), True))


class ScheduleTest(unittest.TestCase):
    def test_beats_of_a_pass(self):
        self.assertEqual(model.pass_beats("inner"), 6187)
        self.assertEqual(model.pass_beats("outer"), 6573)

    def test_position_inverts_beat(self):
        for kind in ("inner", "outer"):
            for tile in range(model.TILES):
                for number in (0, 1, 77, 127):
                    for hop in range(model.SITE_HOPS[kind]):
                        for column in range(3):
                            beat = model.array_beat(kind, tile, number, hop, column)
                            self.assertEqual(model.tile_position(kind, tile, beat), (number, hop, column))

    def test_hop_starts_per_beat(self):
        expected = {"inner": [3, 3, 2], "outer": [2, 3, 3]}
        for kind in ("inner", "outer"):
            starts = collections.Counter(request.beat for request in model.pass_requests(kind))
            self.assertLessEqual(max(starts.values()), 3)
            steady = range(60, model.pass_beats(kind) - 60)
            for residue in range(3):
                self.assertEqual({starts[beat] for beat in steady if beat % 3 == residue}, {expected[kind][residue]})

    def test_off_node_requests(self):
        for kind in ("inner", "outer"):
            requests = model.pass_requests(kind)
            self.assertEqual(len(requests), model.WORDS * model.SITE_HOPS[kind])
            keys = [(request.beat, request.tile) for request in requests]
            self.assertEqual(keys, sorted(keys))
            halo = model.off_node_requests(kind)
            self.assertEqual(len(halo), 5120)
            self.assertEqual([request.halo_index for request in halo], list(range(5120)))
            for request in halo:
                self.assertNotEqual(request.hop, model.MASS_HOP)
                self.assertEqual(request.face, 2 * model.hop_direction(request.hop) + request.hop % 2)

    def test_halo_out_words(self):
        generator = random.Random(3)
        source = random_field(generator, -5, 5)
        words = model.halo_out_words("inner", source)
        for index in (0, 1, 2000, 5119):
            request = model.off_node_requests("inner")[index]
            word = words[index]
            self.assertEqual(word >> 127, 0)
            self.assertEqual((word >> 124) & 7, request.face)
            self.assertEqual((word >> 104) & 0xFFFFF, index)
            self.assertEqual(model.unpack_word(word & ((1 << 104) - 1)), source[model.word_of_site(request.neighbor)])
        first = model.off_node_requests("inner")[0]
        self.assertEqual((first.beat, first.tile, first.hop), (9, 0, 3))


class LinkTest(unittest.TestCase):
    def test_table_matches_hash(self):
        generator = random.Random(4)
        for mode in (0, 1):
            links = model.Links(0xDEADBEEF, mode)
            table = model.link_table(0xDEADBEEF, mode)
            for _ in range(300):
                site = generator.randrange(model.SITES)
                direction = generator.randrange(4)
                long_link = generator.randrange(2)
                row = generator.randrange(3)
                column = generator.randrange(3)
                part = generator.randrange(2)
                entry = model.link_entry(0xDEADBEEF, mode, site, direction, long_link, row, column, part)
                self.assertEqual(table[site, direction, long_link, row, column, part], entry)
                self.assertEqual(links.matrix[long_link][direction][site][row][column][part], entry)

    def test_mode_one_share(self):
        share = np.mean(model.link_table(5, 1) == -32768)
        self.assertAlmostEqual(share, 1 / 8, delta=0.005)
        self.assertLess(np.mean(model.link_table(5, 0) == -32768), 0.001)

    def test_idle_slots(self):
        for kind in ("inner", "outer"):
            length = model.SITE_BEATS[kind]
            idle_count = 0
            for beat in range(model.pass_beats(kind)):
                word = LINKS.link_word(kind, beat)
                for tile in range(model.TILES):
                    local = beat - model.OFFSETS[kind][tile]
                    idle = local < 0 or local // length >= 128 or (kind == "outer" and (local % length) // 3 == 16)
                    slot = (word >> (96 * tile)) & ((1 << 96) - 1)
                    self.assertEqual(slot == 0, idle, (kind, beat, tile))
                    idle_count += idle
            self.assertEqual(idle_count, 344 if kind == "inner" else 3432)

    def test_slot_layout(self):
        seed = LINKS.seed
        tile, number = 5, 9
        site = model.site_of_word(8 * number + tile, 1)
        for hop, column in ((2, 1), (13, 2)):
            beat = model.array_beat("inner", tile, number, hop, column)
            slot = LINKS.link_slot("inner", tile, beat)
            direction = model.hop_direction(hop)
            long_link = 1 if hop >= 8 else 0
            for row in range(3):
                if model.hop_backward(hop):
                    source, _ = model.shifted_site(site, direction, -model.hop_distance(hop))
                    expected = [model.link_entry(seed, 0, source, direction, long_link, column, row, part)
                                for part in range(2)]
                else:
                    expected = [model.link_entry(seed, 0, site, direction, long_link, row, column, part)
                                for part in range(2)]
                self.assertEqual(model.signed(slot >> (32 * row), 16), expected[0])
                self.assertEqual(model.signed(slot >> (32 * row + 16), 16), expected[1])


class WordTest(unittest.TestCase):
    def test_pack(self):
        word = ((1, -1, 32767, -32768, 0, 12345), -7)
        self.assertEqual(model.unpack_word(model.pack_word(word)), word)
        self.assertEqual(model.pack_word(model.ZERO_WORD), 0x80 << 96)
        self.assertEqual(model.pack_scalar((-16384, -16)), 0xF0C000)
        self.assertEqual(model.unpack_scalar(0xF0C000), (-16384, -16))
        self.assertAlmostEqual(model.scalar_value((17180, -16)), 1.6e-5, delta=1e-9)

    def test_field_words(self):
        field = [model.ZERO_WORD] * model.WORDS
        field[5] = ((1, 2, 3, 4, 5, 6), 7)
        words = model.field_words(field)
        self.assertEqual(words[5] >> 104, (1 << 23) | 5)
        self.assertEqual(model.unpack_word(words[5] & ((1 << 104) - 1)), field[5])
        self.assertEqual(words[6], (1 << 127) | (6 << 104) | (0x80 << 96))


class HopArithmeticTest(unittest.TestCase):
    def test_plain_and_conjugated(self):
        slot = ((3, 5), (-2, 7), (0, 1))
        self.assertEqual(model.beat_terms(slot, 11, 13, False, False), [33 - 65, 39 + 55, -22 - 91, -26 + 77, -13, 11])
        self.assertEqual(model.beat_terms(slot, 11, 13, True, False), [33 + 65, 39 - 55, -22 + 91, -26 - 77, 13, -11])
        self.assertEqual(model.beat_terms(slot, 11, 13, True, True), [-98, 16, -69, 103, -13, 11])

    def test_minus_two_on_conjugated_beat(self):
        slot = ((0, -32768), (-32768, 0), (0, 0))
        terms = model.beat_terms(slot, 1000, 0, True, False)
        self.assertEqual(terms[:4], [0, 32768000, -32768000, 0])
        self.assertEqual(model.beat_terms(slot, 1000, 0, True, True)[1], -32768000)

        # negating the entry in 16 bits keeps 0x8000 and flips the sign of the product
        wrapped = model.signed(-(-32768), 16)
        self.assertEqual(0 * 0 + wrapped * 1000, -32768000)

    def test_sums_need_33_and_34_bits(self):
        slot = ((-32768, -32768), (0, 0), (0, 0))
        self.assertEqual(model.beat_terms(slot, -32768, -32768, True, False)[0], 1 << 31)
        self.assertEqual(model.beat_terms(slot, -32768, -32768, False, False)[1], 1 << 31)
        self.assertEqual(model.beat_terms(slot, -32768, -32768, False, True)[1], -(1 << 31))
        slot = ((-32768, -32768), (0, 0), (0, 0))
        self.assertEqual(model.beat_terms(slot, 32767, -32768, False, True)[0], (1 << 31) - 32768)

    def test_alignment_shifts(self):
        total = model.AlignedSum()
        total.start(0)
        total.add([(1 << 30) + 3, -(1 << 30) - 3, 0, 0, 0, 0])
        total.start(2)
        self.assertEqual(total.sums[:2], [1 << 28, -(1 << 28) - 1])
        total.start(-48)
        total.add([-5, 5, (1 << 33) - 1, 0, 0, -1])
        self.assertEqual(total.sums, [(1 << 28) - 1, -(1 << 28) - 1, 0, 0, 0, -1])
        self.assertEqual(total.running, 2)

    def test_zero_operand_keeps_running_exponent(self):
        word = ((ONE, 0, 0, 0, 0, 0), -40)
        alone = model.tile_site([(IDENTITY, word, -40, False, False)])
        self.assertEqual(alone.word, ((ONE, 0, 0, 0, 0, 0), -40))
        zero = model.ZERO_WORD
        hops = [(IDENTITY, zero, model.operand_exponent(zero), False, False),
                (IDENTITY, word, -40, False, False),
                (IDENTITY, zero, model.operand_exponent(zero), False, False)]
        self.assertEqual(model.operand_exponent(zero), -256)
        self.assertEqual(model.tile_site(hops), alone)

    def test_zero_site(self):
        hops = [(IDENTITY, model.ZERO_WORD, -256, hop % 2 == 1, False) for hop in range(16)]
        result = model.tile_site(hops)
        self.assertEqual(result, (model.ZERO_WORD, False, False, False))

    def test_round_to_nearest_even(self):
        result = model.renormalize([32771, 32769, -32769, -32771, 1, 3], 14)
        self.assertEqual(result.word, ((16386, 16384, -16384, -16386, 0, 2), 1))
        self.assertFalse(result.carry)

    def test_rounding_carry(self):
        result = model.renormalize([65535, 0, 0, 0, 0, 0], 14)
        self.assertEqual(result.word, ((16384, 0, 0, 0, 0, 0), 2))
        self.assertTrue(result.carry)
        result = model.renormalize([65535, 1, -65536, 3, 0, 0], 14)
        self.assertEqual(result.word, ((16384, 0, -16384, 1, 0, 0), 2))

    def test_exact_left_shift(self):
        self.assertEqual(model.renormalize([100, -3, 0, 0, 0, 0], 0).word, ((25600, -768, 0, 0, 0, 0), -22))
        self.assertEqual(model.renormalize([-1, 0, 0, 0, 0, 0], 20).word, ((-32768, 0, 0, 0, 0, 0), -9))

    def test_overflow(self):
        sums = [1 << 30, -(1 << 30), 5, 0, 0, -(1 << 20)]
        self.assertEqual(model.renormalize(sums, 125), (((16384, -16384, 0, 0, 0, -16), 127), False, False, False))
        self.assertEqual(model.renormalize(sums, 126),
                         (((32767, -32768, 0, 0, 0, -32768), 127), True, False, False))

    def test_underflow(self):
        self.assertEqual(model.renormalize([1, 0, 0, 0, 0, 0], -100), (((ONE, 0, 0, 0, 0, 0), -128), False, False, False))
        self.assertEqual(model.renormalize([1, 0, 0, 0, 0, 0], -101), (model.ZERO_WORD, False, True, False))

    def test_mass_hop_below_exponent_range(self):
        own = ((ONE, 0, 0, 0, 0, 0), -120)
        mass = (ONE, -10)
        self.assertEqual(model.product_exponent(mass, own), -130)
        hops = [(IDENTITY, own, -120, False, False),
                (model.mass_slots(mass), own, model.product_exponent(mass, own), False, False)]
        self.assertEqual(model.tile_site(hops).word, ((16400, 0, 0, 0, 0, 0), -120))

        # alone the mass hop underflows
        mass = (ONE, -18)
        hops = [(IDENTITY, model.ZERO_WORD, -256, False, False),
                (model.mass_slots(mass), own, model.product_exponent(mass, own), False, False)]
        self.assertEqual(model.tile_site(hops), (model.ZERO_WORD, False, True, False))

    def test_zero_mass(self):
        own = ((ONE, 0, 0, 0, 0, 0), 0)
        self.assertEqual(model.product_exponent((0, 100), own), -256)
        self.assertEqual(model.product_exponent((ONE, 100), model.ZERO_WORD), -256)

    def test_light_mass_hop(self):
        own = ((ONE, -ONE, 0, 0, 0, 0), -14)
        hops = [(model.mass_slots((17180, -16)), own, model.product_exponent((17180, -16), own), False, False)]
        result = model.tile_site(hops)
        self.assertEqual(result.word, ((17180, -17180, 0, 0, 0, 0), -30))
        self.assertAlmostEqual(model.word_value(result.word)[0], 1.6e-5, delta=1e-9)


class VectorTest(unittest.TestCase):
    def test_rounding_carry(self):
        result = model.vector_site(((32767, 0, 0, 0, 0, 0), 0), ((1, 0, 0, 0, 0, 0), 0), (8192, 0), False)
        self.assertEqual(result.word, ((ONE, 0, 0, 0, 0, 0), 1))
        self.assertTrue(result.carry)

    def test_difference_to_zero(self):
        word = ((ONE, -5, 0, 0, 0, 7), 3)
        self.assertEqual(model.vector_site(word, word, (ONE, 0), True), (model.ZERO_WORD, False, False, False))

    def test_zero_operands(self):
        word = ((ONE, -5, 0, 0, 0, 7), 3)
        self.assertEqual(model.vector_site(model.ZERO_WORD, word, (ONE, 0), False).word, word)
        self.assertEqual(model.vector_site(word, word, model.ZERO_SCALAR, False).word, word)
        small = ((1, 0, 0, 0, 0, 0), -128)
        self.assertEqual(model.vector_site(small, word, model.ZERO_SCALAR, False), (model.ZERO_WORD, False, True, False))

    def test_alignment_of_two_terms(self):
        first = ((ONE, 0, 0, 0, 0, 0), 0)
        second = ((3, 0, 0, 0, 0, 0), -20)
        result = model.vector_site(first, second, (ONE, 0), True)
        self.assertEqual(result.word, ((ONE, 0, 0, 0, 0, 0), 0))
        result = model.vector_site(first, second, (ONE, 19), True)
        self.assertEqual(result.word, ((32765, 0, 0, 0, 0, 0), -1))

    def test_ratio_scalar(self):
        self.assertEqual(model.ratio_scalar(1, 3), (21845, -2))
        self.assertEqual(model.ratio_scalar(2, 2), (ONE, 0))
        self.assertEqual(model.ratio_scalar(-3, 2), (-24576, 0))
        self.assertEqual(model.ratio_scalar(3, -2), (-24576, 0))
        self.assertEqual(model.ratio_scalar(0, 5), model.ZERO_SCALAR)
        self.assertEqual(model.ratio_scalar(32771, 1 << 15), (16386, 0))
        self.assertEqual(model.ratio_scalar(32769, 1 << 15), (16384, 0))
        self.assertEqual(model.ratio_scalar(65535, 1 << 16), (ONE, 0))
        self.assertEqual(model.ratio_scalar(1, 1 << 90), (ONE, -90))

    def test_dot_terms(self):
        self.assertEqual(model.dot_term(3, 0, 5, 0, 10), (15 << 10, False))
        self.assertEqual(model.dot_term(3, -5, 5, 0, 2), (1, False))
        self.assertEqual(model.dot_term(-3, -5, 5, 0, 2), (-2, False))
        self.assertEqual(model.dot_term(32767, 127, 32767, 127, 0), (model.DOT_MAX, True))
        self.assertEqual(model.dot_term(-32768, 127, 32767, 127, 0), (model.DOT_MIN, True))
        self.assertEqual(model.saturating_sum([model.DOT_MAX, 5, -7]), (model.DOT_MAX - 7, True))

    def test_order_of_saturated_sums(self):
        large = ((32767, 0, 0, 0, 0, 0), 127)
        first = [large, ((1, 0, 0, 0, 0, 0), 0), ((1, 0, 0, 0, 0, 0), 0)] + [model.ZERO_WORD] * (model.WORDS - 3)
        second = [large, ((5, 0, 0, 0, 0, 0), 0), ((-7, 0, 0, 0, 0, 0), 0)] + [model.ZERO_WORD] * (model.WORDS - 3)
        self.assertFalse(model.dot_order_free(first, second, 0))
        second[1] = ((-5, 0, 0, 0, 0, 0), 0)
        self.assertTrue(model.dot_order_free(first, second, 0))


class OperatorTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        generator = random.Random(11)
        cls.even = random_field(generator, -3, 3, 0.05)
        cls.odd = random_field(generator, -3, 3, 0.05)
        cls.inner, _ = model.hop_pass("inner", LINKS, cls.even)
        cls.outer, _ = model.hop_pass("outer", LINKS, cls.odd, model.ZERO_SCALAR, cls.even)

    def test_anti_hermitian(self):
        even = complex_field(self.even)
        odd = complex_field(self.odd)
        forward = complex_field(self.inner)
        backward = -complex_field(self.outer)
        left = np.vdot(even, backward)
        right = -np.vdot(forward, odd)
        scale = np.linalg.norm(even) * np.linalg.norm(backward)
        self.assertLess(abs(left - right), 1e-5 * scale)
        self.assertGreater(abs(left + right), 100 * abs(left - right))

    def test_curvature_positive(self):
        for mass in (model.ZERO_SCALAR, (25600, 5)):
            q, _ = model.hop_pass("outer", LINKS, self.inner, mass, self.even)
            self.assertGreater(model.dot(self.even, q, 32), 0)

    def test_outer_sign(self):
        # without the outer pass's own sign, p.q would come out near -|D p|^2
        q, _ = model.hop_pass("outer", LINKS, self.inner, model.ZERO_SCALAR, self.even)
        expected = np.vdot(complex_field(self.inner), complex_field(self.inner)).real
        measured = np.vdot(complex_field(self.even), complex_field(q)).real
        self.assertAlmostEqual(measured / expected, 1.0, delta=1e-3)


class SolveTest(unittest.TestCase):
    def test_residual_falls(self):
        generator = random.Random(12)
        x = random_field(generator, -3, 3)
        r = random_field(generator, -3, 3)
        result = model.solve(LINKS, x, r, r, (25600, 5), 32, 3)
        residuals = result.residuals
        self.assertTrue(all(later < earlier for earlier, later in zip(residuals, residuals[1:])), residuals)
        self.assertLess(residuals[-1], residuals[0] / 10)
        self.assertEqual(result.events.status(), 0)
        curvature, alpha, next_residual, beta = result.reductions[:4]
        self.assertEqual(alpha, model.ratio_scalar(residuals[0], curvature))
        self.assertEqual(beta, model.ratio_scalar(next_residual, residuals[0]))

    def test_point_source(self):
        p = [model.ZERO_WORD] * model.WORDS
        p[231] = ((12000, -7000, 3000, 0, -1, 20000), -40)
        x = [model.ZERO_WORD] * model.WORDS
        result = model.solve(LINKS, x, p, p, (25600, 5), 100, 1)
        self.assertEqual(result.events.status(), 0)
        self.assertGreater(sum(word == model.ZERO_WORD for word in result.t), 900)
        self.assertEqual(sum(word != model.ZERO_WORD for word in result.t), 14)
        self.assertTrue(all(word == model.ZERO_WORD or word[1] > -60 for word in result.q))


class StallTest(unittest.TestCase):
    def test_interior_outer_pass(self):
        run = stalls.feeder_run("outer")
        self.assertEqual(run.cycles, run.beats + run.stalls + stalls.GATHER_TO_HOP)
        self.assertLessEqual(run.stalls, 10)

    def test_pass_over_rule_clears_interior(self):
        for kind in ("inner", "outer"):
            self.assertEqual(stalls.feeder_run(kind, gather_window=8).stalls, 0)

    def test_halo_depth_bounds_lead(self):
        run = stalls.feeder_run("inner", 24)
        self.assertEqual(run.halo_peak, model.HALO_DEPTH)
        self.assertGreater(run.halo_stalls, 0)


class CornerTest(unittest.TestCase):
    def test_rounding_view_matches_renormalize(self):
        generator = random.Random(11)
        for _ in range(3000):
            lead = generator.randint(0, 36)
            sums = [generator.randint(-(1 << lead), (1 << lead) - 1) for _ in range(6)]
            if not any(sums):
                continue
            view = gen_cases.rounding(sums, 0)
            result = model.renormalize(sums, 0)
            self.assertEqual(view.carry, result.carry)
            if view.carry:
                rounded = [(kept >> 1) + bool(kept & 1 and (guard or below or kept >> 1 & 1))
                           for kept, guard, below in view.parts]
            else:
                rounded = [kept + bool(guard and (below or kept & 1)) for kept, guard, below in view.parts]
            self.assertEqual(tuple(rounded), result.word[0])
            self.assertEqual(view.exponent + view.carry, result.word[1])

    def test_corners_of_known_sums(self):
        self.assertIn(("tie after carry", 1), gen_cases.corners([65535, 2, 0, 0, 0, 0], 14))
        self.assertIn(("exponent", -128, False), gen_cases.corners([1 << 14, 0, 0, 0, 0, 0], -114))
        self.assertIn(("exponent", -130, True), gen_cases.corners([65535, 0, 0, 0, 0, 0], -117))
        self.assertEqual({("lead", 6), ("negative power", 6)}, gen_cases.corners([-128, 0, 0, 0, 0, -1], 0))
        self.assertEqual(set(), gen_cases.corners([0] * 6, 0))


if __name__ == "__main__":
    unittest.main()
