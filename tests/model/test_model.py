# ============================================================================
# test_model.py : self-test of the engine model
# ============================================================================

import random
import re
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import black76, cases, engine, fp32  # noqa: E402

# Price error allowed against float64 Black-76, as a fraction of F_s + K.
# Each of the two ncdf terms may be off by 2^-18 of its weight and the log
# error reaches the price through d1 at about the same size, so 2^-16 leaves
# a factor of two.
PRICE_TOLERANCE = 2.0 ** -16


def clip64(value):
    return max(engine.SUM_MIN, min(engine.SUM_MAX, value))


class PositionBeat(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(7)
        for _ in range(200):
            position = cases.random_position(rng, rng.randrange(64))
            beat = engine.pack_position(position, rng.getrandbits(25))
            self.assertEqual(engine.unpack_position(beat), position)

    def test_field_layout(self):
        beat = (0x8000_0000 << 192) | (1 << 224) | (63 << 225) | (0x1FF_FFFF << 231) | 0x4120_0000
        position = engine.unpack_position(beat)
        self.assertEqual(position.F, 0x4120_0000)
        self.assertEqual(position.q, -(1 << 31))
        self.assertEqual(position.put, 1)
        self.assertEqual(position.account, 63)

    def test_segments_from_package(self):
        text = engine.PACKAGE_FILE.read_text()
        self.assertRegex(text, rf"localparam\s+int\s+SEGMENTS\s*=\s*{engine.SEGMENTS}\s*;")
        self.assertIn(engine.SEGMENTS, (32, 64, 128))


class Black76Agreement(unittest.TestCase):

    def test_prices_and_losses(self):
        rng = random.Random(76)
        worst = 0.0
        for _ in range(300):
            position = cases.random_position(rng, 0)
            grid = cases.random_grid(rng)[:4]
            shared, points = engine.tile_trace(position, grid)
            for point in range(engine.POINTS):
                a = grid[2 * point]
                b = grid[2 * point + 1]
                scale = black76.to_float(position.F) * black76.to_float(a) + black76.to_float(position.K)
                price = black76.to_float(points[point]["price"])
                error = abs(price - black76.scenario_price(position, a, b)) / scale
                worst = max(worst, error)
                self.assertLess(error, PRICE_TOLERANCE, f"{position} a={a:08x} b={b:08x}")

                # The loss adds the roundings of diff and of the product
                loss = black76.to_float(points[point]["loss"])
                loss_error = abs(loss - black76.scenario_loss(position, a, b))
                self.assertLessEqual(loss_error, 2 * PRICE_TOLERANCE * scale * abs(position.q) + 1e-6)
        print(f"\n  worst price error {worst:.3e} of F_s + K (limit {PRICE_TOLERANCE:.3e})", end=" ")


class Reduction(unittest.TestCase):

    def test_lowest_index_in_any_order(self):
        rng = random.Random(16)
        for _ in range(2000):
            levels = rng.sample([engine.SUM_MIN, -5, 0, 3, 1 << 40, engine.SUM_MAX], rng.randint(1, 4))
            values = [rng.choice(levels) for _ in range(engine.SCENARIOS)]
            order = list(range(engine.SCENARIOS))
            rng.shuffle(order)
            margin, index = engine.reduce_account(values, order)
            self.assertEqual(margin, max(values))
            self.assertEqual(index, values.index(max(values)), f"values {values} order {order}")

    def test_constructed_sums(self):
        self.assertEqual(engine.reduce_account([7] * 16), (7, 0))
        self.assertEqual(engine.reduce_account([engine.SUM_MIN] * 16), (engine.SUM_MIN, 0))
        self.assertEqual(engine.reduce_account([0] * 15 + [1]), (1, 15))
        values = [-1] * 16
        values[5] = values[11] = 2
        self.assertEqual(engine.reduce_account(values, reversed(range(16))), (2, 5))

    def test_empty_account(self):
        beats = engine.reduce_sums([[0] * engine.ACCOUNTS for _ in range(engine.SCENARIOS)])
        self.assertEqual(beats[63], 63 << 64)

    def test_result_packing(self):
        beat = engine.result_beat(-2, 45, 13)
        self.assertEqual(beat, (0xFFFF_FFFF_FFFF_FFFE) | (45 << 64) | (13 << 70))
        self.assertEqual(beat >> 74, 0)
        self.assertEqual(engine.unpack_result(beat), (-2, 45, 13))


class Saturation(unittest.TestCase):

    def setUp(self):
        self.grid = [engine.FP_ONE] * engine.GRID_WORDS
        self.rng = random.Random(63)

    def position(self, q, P, account=0):
        return cases.random_position(self.rng, account)._replace(q=q, P=P)

    def margins(self, positions):
        beats = engine.run_batches(self.grid, positions, [len(positions)])[0]
        return [engine.unpack_result(beat)[0] for beat in beats]

    def test_conversion_limits(self):
        huge = cases.f32(1e30)
        margins = self.margins([self.position(1000, huge, 1), self.position(-1000, huge, 2),
                                self.position(1, cases.FIELD_NANS["P"], 3),
                                self.position(1, cases.NEG_INF, 4)])
        self.assertEqual(margins[1:5], [engine.SUM_MAX, engine.SUM_MIN, engine.SUM_MAX, engine.SUM_MIN])

    def test_limits_hold(self):
        margins = self.margins([self.position(1, cases.POS_INF), self.position(1, cases.POS_INF),
                                self.position(1, cases.NEG_INF, 1), self.position(1, cases.NEG_INF, 1)])
        self.assertEqual(margins[:2], [engine.SUM_MAX, engine.SUM_MIN])

    def test_opposite_limits_meet(self):
        margins = self.margins([self.position(1, cases.POS_INF), self.position(1, cases.NEG_INF)])
        self.assertEqual(margins[0], -1)

    def test_order_of_additions(self):
        large = cases.f32(2e10)
        positions = [self.position(5000, large), self.position(5000, large), self.position(-2500, large)]
        parts = [fp32.fp_to_fixed(engine.tile_losses(position, self.grid[:4])[0]) for position in positions]
        in_order = clip64(clip64(parts[0] + parts[1]) + parts[2])
        self.assertNotEqual(in_order, clip64(sum(parts)))
        self.assertEqual(self.margins(positions)[0], in_order)

    def test_sat_add64(self):
        self.assertEqual(fp32.sat_add64(engine.SUM_MAX, 1), engine.SUM_MAX)
        self.assertEqual(fp32.sat_add64(engine.SUM_MIN, -1), engine.SUM_MIN)
        self.assertEqual(fp32.sat_add64(engine.SUM_MAX, engine.SUM_MIN), -1)


class Cases(unittest.TestCase):

    def test_special_case_hits(self):
        case = cases.special_case()
        positions = [engine.unpack_position(beat) for beat in case.positions()]
        for field in engine.WORD_FIELDS:
            values = {getattr(position, field) for position in positions}
            for special in (cases.POS_INF, cases.NEG_INF, cases.FIELD_NANS[field], cases.POS_ZERO,
                            cases.NEG_ZERO, cases.SUB_SMALLEST, cases.SUB_LARGEST):
                self.assertIn(special, values, f"{field} lacks {special:08x}")
        self.assertIn(cases.Q_MIN, {position.q for position in positions})
        self.assertIn(cases.Q_MAX, {position.q for position in positions})

        high = low = ties_above_zero = empty = 0
        for beats, _ in case.batches:
            sums = engine.batch_sums(case.grid, beats)
            used = {engine.unpack_position(beat).account for beat in beats}
            for account in range(engine.ACCOUNTS):
                values = [row[account] for row in sums]
                margin, index = engine.reduce_account(values)
                high += margin == engine.SUM_MAX
                low += margin == engine.SUM_MIN
                ties_above_zero += index > 0 and values.count(margin) > 1
                empty += account not in used
        self.assertGreater(high, 0)
        self.assertGreater(low, 0)
        self.assertGreater(ties_above_zero, 0)
        self.assertGreater(empty, 0)

    def test_corner_product_near_midpoint(self):
        case = cases.special_case()
        beats, _ = case.batches[4]
        positions = [engine.unpack_position(beat) for beat in beats]
        butterfly = [position for position in positions if position.account == 55]
        self.assertEqual(len(butterfly), 3)
        middle = butterfly[1]

        # Significand product of tf in tile 2, point 0, just above a midpoint
        shared = engine.shared_values(middle)
        point = engine.point_values(middle, shared, case.grid[8], case.grid[9])
        product = ((point["fs"] & 0x7F_FFFF) | 0x80_0000) * ((point["n1"] & 0x7F_FFFF) | 0x80_0000)
        round_bit = 23 if product >> 47 else 22
        midpoint = 1 << round_bit
        below_lsb = product & ((2 << round_bit) - 1)
        self.assertLess(midpoint, below_lsb)
        self.assertLess(below_lsb, midpoint + (1 << 19))

        sums = engine.batch_sums(case.grid, beats)
        _, index = engine.reduce_account([row[55] for row in sums])
        self.assertEqual(index, 4)

    def test_corner_product_carries(self):
        case = cases.special_case()
        beats, _ = case.batches[4]
        positions = [engine.unpack_position(beat) for beat in beats]
        corner = [position for position in positions if position.account == 56]
        self.assertEqual(len(corner), 1)

        # tf of tile 0, point 0, within half an ulp below 64.0
        shared = engine.shared_values(corner[0])
        point = engine.point_values(corner[0], shared, case.grid[0], case.grid[1])
        product = ((point["fs"] & 0x7F_FFFF) | 0x80_0000) * ((point["n1"] & 0x7F_FFFF) | 0x80_0000)
        self.assertLess(product, 1 << 47)
        self.assertLessEqual((1 << 47) - product, 1 << 22)
        self.assertEqual(point["tf"], fp32.from_float(64.0))

    def test_committed_cases_match(self):
        with tempfile.TemporaryDirectory() as scratch:
            cases.write_cases(scratch, quiet=True)
            difference = cases.first_difference(scratch, cases.CASES_DIR)
        self.assertIsNone(difference)


if __name__ == "__main__":
    unittest.main(verbosity=2)
