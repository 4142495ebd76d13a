"""Hand-computed checks of the reference model's formulas."""

import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ssca_model as model  # noqa: E402

UI_256 = 1 << 32


class PhaseDetector(unittest.TestCase):
    def test_edge_late_and_early(self):
        state = model.LoopState(tref=1000, phase=0, freq=UI_256, ramp=0)
        self.assertEqual(model.phase_detector(1000 + 256 + 3, state), 3 << 24)
        self.assertEqual(model.phase_detector(1000 + 512 - 2, state), -2 << 24)

    def test_integer_phase_dropped(self):
        state = model.LoopState(tref=0, phase=5 << 32 | 7, freq=UI_256, ramp=0)
        self.assertEqual(model.phase_detector(0, state), 7)

    def test_half_ui_is_negative(self):
        state = model.LoopState(tref=0, phase=1 << 31, freq=UI_256, ramp=0)
        self.assertEqual(model.phase_detector(0, state), -(1 << 31))

    def test_offset_across_time_wrap(self):
        state = model.LoopState(tref=(1 << 48) - 100, phase=0, freq=UI_256, ramp=0)
        self.assertEqual(model.phase_detector(156 + 1, state), 1 << 24)

    def test_only_upper_frequency_bits(self):
        state = model.LoopState(tref=0, phase=0, freq=UI_256 | 0xFF, ramp=0)
        self.assertEqual(model.phase_detector(300, state), 44 << 24)


class LoopUpdate(unittest.TestCase):
    start = model.LoopState(tref=0, phase=0, freq=UI_256, ramp=0)

    def update(self, error_sum, old=None, previous=None):
        old = old or self.start
        previous = previous or self.start
        return model.loop_update(error_sum, 1024, old, previous, 0x0300, 0x0080, 0x0040)

    def test_late_edges_slow_the_clock(self):
        state = self.update(1000)
        self.assertEqual(state.tref, 1024)
        self.assertEqual(state.phase, (1 << 34) - 11)
        self.assertEqual(state.freq, UI_256)
        self.assertEqual(state.ramp, 0)

    def test_negative_sum_floors(self):
        state = self.update(-1000)
        self.assertEqual(state.phase, (1 << 34) + 12)
        self.assertEqual(state.freq, UI_256 + 1)
        self.assertEqual(state.ramp, 1)

    def test_advance_uses_old_frequency(self):
        previous = model.LoopState(tref=512, phase=3, freq=2 * UI_256, ramp=0)
        state = self.update(0, previous=previous)
        self.assertEqual(state.phase, 3 + (512 << 24))
        self.assertEqual(state.freq, 2 * UI_256)

    def test_negative_ramp_is_sign_extended(self):
        previous = model.LoopState(tref=0, phase=0, freq=UI_256, ramp=0xFFFF_FFFF)
        state = self.update(0, previous=previous)
        self.assertEqual(state.freq, UI_256 - 1)
        self.assertEqual(state.ramp, 0xFFFF_FFFF)

    def test_phase_wraps_at_48_bits(self):
        previous = model.LoopState(tref=0, phase=(1 << 48) - (1 << 33), freq=UI_256, ramp=0)
        state = self.update(0, previous=previous)
        self.assertEqual(state.phase, 1 << 33)


class Profile(unittest.TestCase):
    def setUp(self):
        counts = [0] * model.SEGMENTS
        sums = [0] * model.SEGMENTS
        for segment, count, total in ((0, 3, -7), (1, 2, 8001), (2, 4, -8003), (126, 1, -3)):
            counts[segment] = count
            sums[segment] = total
        self.profile = model.estimate_profile(counts, sums, 12345)

    def test_nodes(self):
        nodes = self.profile.nodes
        self.assertEqual(nodes[:4], (-1, 1999, 1000, -1000))
        self.assertEqual(nodes[4], 0)
        self.assertEqual(nodes[126:], (-2, -2))

    def test_slopes(self):
        slopes = self.profile.slopes
        self.assertEqual(slopes[:4], (663, -332, -664, 331))
        self.assertEqual(slopes[125:], (-1, 0, 0))

    def test_slope_saturates(self):
        counts = [0] * model.SEGMENTS
        sums = [0] * model.SEGMENTS
        counts[1] = 1
        sums[1] = 1 << 21
        slopes = model.estimate_profile(counts, sums, 1).slopes
        self.assertEqual(slopes[0], (1 << 31) - 1)
        self.assertEqual(slopes[2], -(1 << 31))


class Correction(unittest.TestCase):
    profile = model.Profile(nodes=(100,) * model.SEGMENTS, slopes=(-4096,) + (-1,) * 127)

    def test_interpolation_floors(self):
        self.assertEqual(model.correction(self.profile, 0, 3), 97)
        self.assertEqual(model.correction(self.profile, 1, 1), 99)
        self.assertEqual(model.correction(None, 0, 3), 0)

    def test_tie_floors(self):
        self.assertEqual(model.tie_value(-5, 0), -2)
        self.assertEqual(model.tie_value(7, 0), 1)

    def test_tie_saturates_short_of_filler(self):
        self.assertEqual(model.tie_value((1 << 31) - 1, -(1 << 33)), (1 << 31) - 1)
        self.assertEqual(model.tie_value(-(1 << 31), 3 << 31), -(1 << 31) + 1)
        self.assertEqual(model.tie_value(-(1 << 31), 1 << 31), -(1 << 30))


class Merge(unittest.TestCase):
    def test_window_extension(self):
        self.assertEqual(model.extend_window(5, 4090), 4101)
        self.assertEqual(model.extend_window(4000, 10), (1 << 38) - 96)
        self.assertTrue(model.is_late(model.extend_window(10, 10), 10))
        self.assertFalse(model.is_late(model.extend_window(11, 10), 10))


class Batches(unittest.TestCase):
    def test_segment_boundary_splits_a_window(self):
        registers = model.Registers(freq_init=1 << 24, ssc_cfg=3 << 28 | 8192)
        lines = {}
        for line in range(9):
            lines[line] = [model.make_record(1, 0, line, 100 + 256 * lane) for lane in range(4)]
        lines[8][0] = model.make_record(1, 0, 8, 99)
        result = model.run(registers, lines, 9)
        sizes = [len(batch.edges) for batch in result.batches]
        self.assertEqual(sizes, [4] * 8 + [1, 3])
        self.assertEqual([edge.segment for edge in result.batches[-1].edges], [1, 1, 1])


class ProfileTiming(unittest.TestCase):
    # One edge a segment at the shortest legal span (64 windows a segment, 8,192 a span)
    registers = model.Registers(freq_init=1 << 24, ssc_cfg=65536)

    def lines(self, spans):
        return {window: [model.make_record(1, 0, window, 512)] + [model.idle_record(window)] * 3
                for window in range(0, spans * 8192, 64)}

    def test_span_of_the_restart_is_dropped(self):
        result = model.run(self.registers, self.lines(4), 4 * 8192)
        self.assertEqual([event.measured_span for event in result.profile_events], [1, 2])
        self.assertEqual(result.batches[result.profile_events[0].applied_batch].edges[0].span, 3)
        self.assertEqual(result.counters.profiles, 1)
        self.assertEqual(result.counters.profile_skips, 0)
        self.assertTrue(all(edge.correction == 0 for edge in result.edges if edge.span < 3))

    def test_restart_drops_its_span_again(self):
        block = model.Model(self.registers)
        lines = self.lines(6)
        for window in range(6 * 8192):
            if window == 3 * 8192 + 32:
                block.finish()
                block.restart_requested = True
            block.window(lines.get(window, [model.idle_record(window)] * 4))
        block.finish()
        self.assertEqual(block.counters.restarts, 2)
        self.assertEqual(block.counters.profiles, 1)
        self.assertEqual(block.profile_events[-1].measured_span, 1)
        self.assertIsNone(block.profile_events[-1].applied_batch)


class Lock(unittest.TestCase):
    # 4.8 Gb/s at the top of a 0.5% down-spread, 0.4 transitions a UI, at most one
    # edge a lane and window, uniform jitter of 2 ticks. Every register at reset.
    def run_at(self, rate, windows=6000):
        generator = random.Random(5)
        lines = {}
        time = generator.uniform(0, 128)
        ui = 128 / rate
        while time < windows * 1024:
            if generator.random() < 0.4:
                edge = round(time + generator.uniform(-2, 2))
                window = edge // 1024
                records = lines.setdefault(window, [model.idle_record(window)] * 4)
                free = [lane for lane in range(4) if not records[lane] >> 23]
                if free:
                    records[generator.choice(free)] = model.make_record(1, 0, window, edge % 1024)
            time += ui
        result = model.run(model.Registers(), lines, windows)
        settled = [edge.raw / 2 ** 32 for edge in result.edges if edge.time >> 10 >= windows - 2400]
        return math.sqrt(sum(value * value for value in settled) / len(settled))

    def test_locks_across_the_spread(self):
        for rate in (1.0, 0.9975, 0.995):
            with self.subTest(rate=rate):
                self.assertLess(self.run_at(rate), 0.02)


if __name__ == "__main__":
    unittest.main()
