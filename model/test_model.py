"""Hand-computed checks of the reference model."""

import os
import tempfile
import unittest

from model import generate
from model import sat_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def lane(result_words, index):
    word0, word1 = result_words
    result = ((word0 & 0xFFFFF) << 32) | word1
    field = (result >> (13 * index)) & 0x1FFF
    return field >> 12, (field >> 9) & 7, m.to_signed(field & 0x1FF, 9)


class BinMap(unittest.TestCase):
    def test_hand_values(self):
        table = {
            0: 0, 1: 1, 15: 15, 16: 16, 17: 16, 19: 16, 20: 17, 23: 17, 24: 18, 28: 19, 31: 19,
            32: 20, 39: 20, 40: 21, 63: 23, 64: 24, 80: 25, 127: 27, 128: 28, 159: 28,
            160: 29, 192: 30, 223: 30, 224: 31, 254: 31, 255: 31,
        }
        for magnitude, index in table.items():
            self.assertEqual(m.bin_of(magnitude), index, magnitude)

    def test_all_magnitudes(self):
        bins = [m.bin_of(magnitude) for magnitude in range(256)]
        self.assertEqual(sorted(set(bins)), list(range(32)))
        self.assertEqual(bins, sorted(bins))
        for index in range(32):
            self.assertEqual(bins.index(index), m.bin_edge(index))

    def test_edges(self):
        edges = list(range(16)) + [16, 20, 24, 28, 32, 40, 48, 56, 64, 80, 96, 112, 128, 160, 192, 224]
        self.assertEqual([m.bin_edge(index) for index in range(32)], edges)


class Arithmetic(unittest.TestCase):
    def test_interpolation_rounding(self):
        self.assertEqual(m.interpolate(100, 50, 128), 75)
        self.assertEqual(m.interpolate(10, 11, 128), 11)
        self.assertEqual(m.interpolate(0, 255, 1), 1)
        self.assertEqual(m.interpolate(255, 0, 255), 1)
        self.assertEqual(m.interpolate(200, 0, 64), 150)
        self.assertEqual(m.interpolate(37, 255, 0), 37)

    def test_segment_count(self):
        ascending = [32, 64, 96, 128, 160, 192, 224]
        self.assertEqual(m.segment_of(0, ascending), 0)
        self.assertEqual(m.segment_of(31, ascending), 0)
        self.assertEqual(m.segment_of(32, ascending), 1)
        self.assertEqual(m.segment_of(255, ascending), 7)
        unordered = [200, 50, 120, 0, 255, 90, 90]
        self.assertEqual(m.segment_of(0, unordered), 1)
        self.assertEqual(m.segment_of(100, unordered), 4)
        self.assertEqual(m.segment_of(254, unordered), 6)
        self.assertEqual(m.segment_of(255, unordered), 7)

    def test_percentile(self):
        histogram = [3, 0, 5, 2] + [0] * 28
        self.assertEqual(m.percentile_bin(histogram, 0x8000), 2)
        self.assertEqual(m.percentile_bin(histogram, 0), 0)
        self.assertEqual(m.percentile_bin(histogram, 0x6666), 0)
        self.assertEqual(m.percentile_bin(histogram, 0x6667), 2)
        self.assertEqual(m.percentile_bin(histogram, 0xFFFF), 3)

    def test_threshold(self):
        histogram = [0] * 32
        histogram[17] = 40
        # edge 20, gain 1.5, offset -3: (20 * 384 + 128) >> 8 = 30, minus 3
        self.assertEqual(m.segment_threshold(histogram, 0x8000, 0x180, -3, 256, None, 99, 16), (27, False))
        # blend 100 with die-to-die 200: (2700 + 31200 + 128) >> 8 = 132
        self.assertEqual(m.segment_threshold(histogram, 0x8000, 0x180, -3, 100, 200, 99, 16), (132, False))
        # BLEND 256 ignores the die-to-die value
        self.assertEqual(m.segment_threshold(histogram, 0x8000, 0x180, -3, 256, 500, 99, 16), (27, False))
        # BLEND 0 takes the die-to-die value, clamped at 256
        self.assertEqual(m.segment_threshold(histogram, 0x8000, 0x180, -3, 0, 511, 99, 16), (256, False))

    def test_clamps(self):
        histogram = [0] * 32
        histogram[31] = 20
        self.assertEqual(m.segment_threshold(histogram, 0x8000, 0xFFF, 0, 256, None, 5, 16), (256, False))
        histogram = [0] * 32
        histogram[8] = 20
        # auto 8 - 200 = -192; (200 * -192 + 56 * 10 + 128) >> 8 is -148 (floor)
        self.assertEqual(((200 * -192 + 56 * 10 + 128) >> 8), -148)
        self.assertEqual(m.segment_threshold(histogram, 0x8000, 0x100, -200, 200, 10, 5, 16), (0, False))

    def test_min_count(self):
        histogram = [0] * 32
        histogram[4] = 15
        self.assertEqual(m.segment_threshold(histogram, 0x8000, 0x100, 7, 256, None, 61, 16), (61, True))
        histogram[4] = 16
        self.assertEqual(m.segment_threshold(histogram, 0x8000, 0x100, 7, 256, None, 61, 16), (11, False))
        empty = [0] * 32
        self.assertEqual(m.segment_threshold(empty, 0xFD71, 0x100, 4, 256, None, 61, 16), (61, True))
        self.assertEqual(m.segment_threshold(empty, 0xFD71, 0x100, 4, 256, None, 61, 0), (4, False))
        self.assertEqual(m.segment_threshold(empty, 0xFD71, 0x100, -20, 256, None, 61, 0), (0, False))


class Registers(unittest.TestCase):
    def setUp(self):
        self.model = m.SatModel(64)

    def write(self, address, data, strobe=0xF):
        return self.model._write(address, data, strobe)

    def read(self, address):
        return self.model._read(address)[0]

    def test_defaults(self):
        self.assertEqual(self.read(m.PITCH_X), 0x10000)
        self.assertEqual(self.read(m.PCT + 4 * 7), 0xFD71)
        self.assertEqual(self.read(m.BREAKPOINT + 4 * 6), 224)
        self.assertEqual(self.read(m.PARAMETERS), 64)
        self.assertEqual(self.read(m.COMMIT), 1)

    def test_clamp_after_merge(self):
        self.model.commit_pending = False
        self.write(m.PITCH_X, 0x00FF0000, 0x4)
        self.assertEqual(self.read(m.PITCH_X), 60 << 16)
        self.write(m.PITCH_X, 0x01000000)
        self.assertEqual(self.read(m.PITCH_X), 0x10000)
        self.write(m.PITCH_Y, 0x7FF)
        self.assertEqual(self.read(m.PITCH_Y), 0x500)
        self.write(m.BLEND, 0x1FF)
        self.assertEqual(self.read(m.BLEND), 256)
        self.write(m.THR_INIT, 0x200)
        self.assertEqual(self.read(m.THR_INIT), 0)
        self.write(m.MIN_COUNT, 0x11223344)
        self.write(m.MIN_COUNT, 0xAABBCCDD, 0x5)
        self.assertEqual(self.read(m.MIN_COUNT), 0x11BB33DD)

    def test_responses(self):
        self.model.commit_pending = False
        self.assertEqual(self.write(0x034, 1), m.SLVERR)
        self.assertEqual(self.model._read(0x260)[2], m.SLVERR)
        self.assertEqual(self.write(m.PARAMETERS, 0), m.OKAY)
        self.assertEqual(self.read(m.PARAMETERS), 64)
        self.assertEqual(self.write(m.GAIN + 4 * 2 + 3, 0x321), m.OKAY)
        self.assertEqual(self.read(m.GAIN + 4 * 2), 0x321)

    def test_write_while_pending(self):
        # out of reset COMMIT is pending and the core cannot copy yet
        self.assertEqual(self.write(m.CTRL, 3), m.SLVERR)
        self.assertEqual(self.read(m.CTRL), 0)
        self.assertEqual(self.write(m.COMMIT, 1), m.SLVERR)
        self.assertEqual(self.write(m.STATUS, 0), m.OKAY)
        self.assertEqual(self.write(0x034, 1), m.SLVERR)


def run_frame(image, values, before=None):
    case = generate.Case("unit", 64)
    case.start(values)
    case.frame(image, before=before)
    case.gap()
    case.end()
    return case


class Pixels(unittest.TestCase):
    def test_arbitration_tie(self):
        image = [[0] * 8, [0] * 8]
        image[0][4] = 105
        image[1][0] = 95
        image[1][4] = 100
        case = run_frame(image, {m.CTRL: 1, m.PITCH_X: 4 << 16, m.PITCH_Y: 0x100})
        flag, segment, difference = lane(case.model.expected[3], 0)
        self.assertEqual((segment, difference), (2, 5))

    def test_smaller_magnitude_wins(self):
        image = [[0] * 8, [0] * 8]
        image[0][4] = 103
        image[1][0] = 95
        image[1][4] = 100
        case = run_frame(image, {m.CTRL: 1, m.PITCH_X: 4 << 16, m.PITCH_Y: 0x100})
        self.assertEqual(lane(case.model.expected[3], 0)[1:], (3, -3))

    def test_x_interpolation_and_flag(self):
        row = [10, 20, 30, 40, 50, 60, 70, 80]
        values = {m.CTRL: 1, m.PITCH_X: 0x18000, m.PITCH_Y: 0x500}
        for segment in range(8):
            values[m.THR_INIT + 4 * segment] = 14
        case = run_frame([row], values)
        # x = 4: n = 1, fx = 128, ((128 * 40 + 128 * 30 + 128) >> 8) = 35
        self.assertEqual(lane(case.model.expected[1], 0), (1, 1, 15))
        # x = 2 is the first pixel with x - n - 1 at column 0: (3840 + 128) >> 8 = 15
        self.assertEqual(lane(case.model.expected[0], 1), (0, 0, 0))
        self.assertEqual(lane(case.model.expected[0], 2), (1, 0, 15))

    def test_segment_totals_and_thresholds(self):
        row = [100] * 64
        row[40] = 110
        values = {m.CTRL: 3, m.PITCH_X: 4 << 16, m.PITCH_Y: 0x500, m.MIN_COUNT: 0}
        case = run_frame([row, row], values)
        histogram = case.model.frames[0]["histogram"]
        self.assertEqual(sum(histogram[3]), 2 * 60)
        self.assertEqual(histogram[3][10], 4)
        self.assertEqual(histogram[3][0], 2 * 60 - 4)
        # 0.99 of 120 is 118, past the 116 counts of bin 0, so bin 10 with edge 10
        self.assertEqual(case.model.computed[3], 10)
        self.assertEqual(case.model.computed[0], 0)


class Timing(unittest.TestCase):
    def test_frame_before_clear_rejected(self):
        case = generate.Case("unit", 64)
        case.emit(m.WAIT_READY)
        case.idle(100)
        with self.assertRaises(m.ModelError):
            case.beat(0, m.MARK_SOF | m.MARK_SOL)

    def early_case(self):
        case = generate.Case("unit", 64)
        case.emit(m.WAIT_READY)
        case.idle(64)
        case.configure({m.CTRL: 3, m.MIN_COUNT: 1})
        case.idle(100)
        case.sync()
        return case

    def test_frame_between_clears(self):
        case = self.early_case()
        case.until(m.EARLY_FIRST)
        case.frame([[200, 10, 90, 0] * 8] * 4)
        frame = case.model.frames[-1]
        self.assertTrue(frame["histogrammed"])
        self.assertEqual(case.model.current_bank, 0)
        self.assertEqual(sum(map(sum, frame["histogram"])), 0)
        self.assertTrue(all(word1 == 0 for _, word1 in case.model.expected))
        # the sweep waits for the clear of bank 1, then takes at most 330 free cycles
        case.until(m.CLEAR_CYCLES + m.SWEEP_MAX - 1)
        self.assertTrue(case.model._sweep_pending())
        case.idle(1)
        self.assertFalse(case.model._sweep_pending())
        self.assertEqual(case.model.last_sweep_done, m.CLEAR_CYCLES + m.SWEEP_MAX)
        self.assertEqual(case.model.computed, [256] * 8)
        value, uncertain, _ = case.model._read(m.STATUS)
        self.assertEqual(uncertain, 0)
        self.assertEqual(value, m.BANK0_CLEAN | m.BANK1_CLEAN | m.SET_VALID | (0xFF << m.LOW_COUNT_SHIFT))

    def test_frame_between_clears_limits(self):
        for start in (m.EARLY_FIRST - 1, m.EARLY_LAST + 1):
            case = self.early_case()
            case.until(start)
            with self.assertRaises(m.ModelError):
                case.beat(0, m.MARK_SOF | m.MARK_SOL)
        case = self.early_case()
        case.until(m.EARLY_LAST)
        with self.assertRaises(m.ModelError):
            case.frame([[1] * 4] * (m.EARLY_END - m.EARLY_LAST + 1))
        case = self.early_case()
        case.until(m.EARLY_FIRST)
        case.frame([[1] * 8])
        case.idle(10)
        with self.assertRaises(m.ModelError):
            case.frame([[1] * 8])

    def test_d2d_near_frame_end_rejected(self):
        case = generate.Case("unit", 64)
        case.start({m.CTRL: 1})
        case.frame([[1] * 8])
        case.idle(5)
        case.d2d(0, 1)
        with self.assertRaises(m.ModelError):
            case.idle(1)

    def test_medium_gap_rejected(self):
        case = generate.Case("unit", 64)
        case.start({m.CTRL: 1})
        case.frame([[1] * 8, [2] * 8])
        case.idle(250)
        with self.assertRaises(m.ModelError):
            case.frame([[1] * 8])

    def test_late_commit_rejected(self):
        case = generate.Case("unit", 64)
        case.start({m.CTRL: 1})
        case.frame([[1] * 8])
        case.idle(1000)
        case.write(m.COMMIT, 1)
        case.sync()
        case.idle(20)
        with self.assertRaises(m.ModelError):
            case.frame([[1] * 8])

    def test_short_gaps_skip_a_frame(self):
        case = generate.Case("unit", 64)
        case.start({m.CTRL: 1, m.PITCH_X: 4 << 16})
        for gap in (100, 50, 0):
            case.frame([[7] * 16])
            case.idle(gap)
        frames = case.model.frames
        self.assertEqual([frame["histogrammed"] for frame in frames], [True, True, False])
        self.assertEqual(case.model.sticky, m.FRAME_SKIPPED | m.SWEEP_OVERRUN)


class Commit(unittest.TestCase):
    def case(self, values=None):
        case = generate.Case("unit", 64)
        case.start(values or {m.CTRL: 1, m.PITCH_X: 4 << 16})
        return case

    def test_refused_in_frame(self):
        case = self.case()

        def writes():
            case.write(m.BREAKPOINT, 10, response=m.OKAY)
            case.write(m.COMMIT, 1, response=m.OKAY)
            case.write(m.PITCH_X, 8 << 16, response=m.SLVERR)
            case.write(m.BREAKPOINT, 20, response=m.SLVERR)
            case.write(m.COMMIT, 1, response=m.SLVERR)
            case.write(m.STATUS, m.STICKY_BITS, response=m.OKAY)
            case.read(m.PITCH_X, 4 << 16)
            case.read(m.BREAKPOINT, 10)
            case.read(m.COMMIT, 1)
            case.sync()

        case.frame([[1] * 16] * 3, before={(1, 0): writes})
        case.idle(1000)
        case.frame([[1] * 16])
        config = case.last_frame()["config"]
        self.assertEqual((config.pitch_x, config.breakpoints[0]), (4 << 16, 10))

    def test_refused_write_open_at_copy(self):
        case = self.case()
        case.frame([[1] * 16])
        case.idle(1000)
        case.write(m.COMMIT, 1)
        with self.assertRaises(m.ModelError):
            case.write(m.CTRL, 3)

    def test_refused_write_served_before_sweep_end(self):
        case = self.case()
        case.frame([[1] * 16])
        case.idle(30)
        case.write(m.COMMIT, 1, response=m.OKAY)
        case.write(m.CTRL, 3, response=m.SLVERR)
        with self.assertRaises(m.ModelError):
            case.idle(400)

    def test_sync_in_gap_leaves_drain_open(self):
        case = self.case({m.CTRL: 0})

        def commit():
            case.write(m.COMMIT, 1)
            case.sync()

        case.frame([[1] * 16] * 2, before={(1, 0): commit})
        case.idle(3)
        case.read(m.COMMIT, 1)
        with self.assertRaises(m.ModelError):
            case.sync()

    def test_core_reset_at_copy_rejected(self):
        case = self.case()
        case.frame([[1] * 16])
        case.idle(1000)
        case.write(m.COMMIT, 1)
        case.sync()
        case.idle(10)
        with self.assertRaises(m.ModelError):
            case.emit(m.CORE_RESET, 0)

    def test_marks_outside_a_frame(self):
        case = self.case()
        case.frame([[1] * 16])
        case.idle(1000)
        count = case.model.frame_count
        jobs = len(case.model.jobs)
        case.beat(0x01020304, m.MARK_SOL)
        case.beat(0x05060708, m.MARK_EOL | m.MARK_EOF)
        self.assertEqual(case.model.expected[-2:], [(m.MARK_SOL << 20, 0), ((m.MARK_EOL | m.MARK_EOF) << 20, 0)])
        self.assertEqual(case.model.frame_count, count)
        self.assertEqual(len(case.model.jobs), jobs)


class RowsPastLast(unittest.TestCase):
    def test_no_compare_past_row_4095(self):
        # one-beat rows of 50, 150 and 250 at a y pitch of 3.0, column 0 only
        case = generate.Case("unit", 32)
        case.start({m.CTRL: 1, m.PITCH_Y: 0x300, m.REGION_X1: 0})
        levels = [50, 150, 250]
        words = case.frame_results([[levels[y % 3]] * 4 for y in range(4120)])
        self.assertEqual(lane(words[4094], 0), (0, 7, 0))
        for word in words[4096:]:
            self.assertEqual(lane(word, 0), (0, 0, 0))
        self.assertEqual(sum(sum(bins) for bins in case.last_frame()["histogram"]), 4096 - 3)


class Repeat(unittest.TestCase):
    def row(self, value, marks_first=m.MARK_SOL, marks_last=m.MARK_EOL):
        beats = [[m.BEAT, value * 0x01010101, 0, 0, 0] for _ in range(4)]
        beats[0][2] = marks_first
        beats[-1][2] = marks_last
        return beats

    def case(self, pitch_y, passes):
        case = generate.Case("unit", 64)
        case.start({m.CTRL: 1, m.PITCH_X: 4 << 16, m.PITCH_Y: pitch_y})
        for command in self.row(50, m.MARK_SOF | m.MARK_SOL):
            case.emit(*command)
        case.repeat(self.row(50), passes)
        for command in self.row(50, m.MARK_SOL, m.MARK_EOL | m.MARK_EOF):
            case.emit(*command)
        case.gap()
        case.end()
        return case

    def test_block_held_once(self):
        case = self.case(0x100, 5)
        count = len(case.model.expected)
        self.assertEqual(case.folded, [(count - 20, count - 4)])
        self.assertEqual(len(generate.held_words(case)), count - 16)
        # the stream as written, unrolled by the model, gives every pass
        fresh = m.SatModel(64)
        self.assertEqual(fresh.run(case.commands), case.model.expected)

    def test_passes_that_differ_rejected(self):
        # at a y pitch of 2.0 the first row after row 0 has no y reference, the next has one
        with self.assertRaisesRegex(m.ModelError, "differs from the first"):
            self.case(0x200, 3)


class Cases(unittest.TestCase):
    def test_regenerated_cases_match(self):
        # Seen to fail once by changing one expected word in tests/cases/d2d.exp.hex.
        with tempfile.TemporaryDirectory() as directory:
            for name in generate.CASE_NAMES:
                generate.write_case(generate.build(name), directory)
            for name in generate.CASE_NAMES:
                for suffix in (".cmd.hex", ".exp.hex"):
                    with open(os.path.join(CASES, name + suffix)) as handle:
                        committed = handle.read()
                    with open(os.path.join(directory, name + suffix)) as handle:
                        fresh = handle.read()
                    self.assertTrue(committed.startswith(generate.HEADER + "\n"), name + suffix)
                    self.assertEqual(committed, fresh, name + suffix)


if __name__ == "__main__":
    unittest.main()
