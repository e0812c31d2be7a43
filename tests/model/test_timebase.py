"""Time base, search pause and renumbering, wake and loop update timing."""

import os
import unittest

import support
from engine import Config, Engine, LoopUpdate
from mte_model import read_case

FREQ_INIT = 0x012345
ZERO = 0


def tracking_engine():
    config = Config()
    config.pci[0] = 99
    config.enable[0] = True
    config.freq_init = FREQ_INIT
    config.track_en = True
    config.loop_en = True
    config.report_en = True
    return Engine(config, keep_timeline=True)


class TimeBaseTest(unittest.TestCase):
    def test_tracking_start_search_and_resume(self):
        engine = tracking_engine()
        engine.run([ZERO] * 2100)
        timeline = engine.timeline
        self.assertEqual(timeline[0], (0, 0, 0, True))
        self.assertEqual([entry[2] for entry in timeline[:2100:700]],
                         [(FREQ_INIT * index) & 0xFFFFFF for index in range(0, 2100, 700)])

        # With every metric 0 the first offset wins, and writes stop after spos 30 of slot 1
        search = engine.searches[0]
        self.assertEqual((search.slot, search.best_offset, search.best_metric), (0, -32, 0))
        self.assertEqual([entry[3] for entry in timeline[989:993]], [True, True, False, False])
        self.assertFalse(timeline[1919][3])
        self.assertEqual(engine.report_words, [0x20E04000, 0, 0, 0])

        # Renumbered at old spos 0 of slot 2
        self.assertEqual(timeline[1920], (0, 1920 + 32, (FREQ_INIT * 1920) & 0xFFFFFF, True))
        self.assertEqual(timeline[1921][:2], (1, 1953))
        self.assertEqual(engine.state, "track")

    def test_wake(self):
        engine = tracking_engine()
        engine.run([ZERO] * 3000)
        last_abs, last_fpos, last_phase, _ = engine.timeline[-1]
        sleep_count = 19200 * 3 + 4321
        engine.wake(sleep_count)
        self.assertEqual(engine.valid_from, last_abs + 1)
        for index in range(3000, 5000):
            engine.accept(index, ZERO)
        woken = engine.timeline[3000]
        self.assertEqual(woken[0], last_abs + 1)
        self.assertEqual(woken[1], (last_fpos + 1 + 4321) % 19200)
        self.assertEqual(woken[2], (last_phase + FREQ_INIT * (1 + sleep_count)) & 0xFFFFFF)

        # The next search takes the first slot whose spos 663 comes after the wake
        self.assertEqual(len(engine.searches), 2)
        woken_slot, woken_spos = divmod(woken[1], 960)
        expected_slot = woken_slot if woken_spos <= 663 else (woken_slot + 1) % 20
        self.assertEqual(engine.searches[1].slot, expected_slot)

    def test_search_needs_every_window_after_the_wake(self):
        for woken_spos, slot_step in ((663, 0), (664, 1)):
            engine = tracking_engine()
            engine.run([ZERO] * 3000)
            next_fpos = (engine.timeline[-1][1] + 1) % 19200
            target = 4 * 960 + woken_spos
            engine.wake((target - next_fpos) % 19200)
            for index in range(3000, 5500):
                engine.accept(index, ZERO)
            with self.subTest(spos=woken_spos):
                self.assertEqual(engine.timeline[3000][1], target)
                self.assertEqual(engine.searches[1].slot, 4 + slot_step)

    def test_wakes_during_a_search_are_held_and_add(self):
        engine = tracking_engine()
        first = 19200 * 2 + 3517
        second = 19200 * 5 + 611
        engine.run([ZERO] * 1300)
        engine.wake(first)
        for index in range(1300, 1650):
            engine.accept(index, ZERO)
        engine.wake(second)
        for index in range(1650, 1922):
            engine.accept(index, ZERO)
        timeline = engine.timeline

        # Nothing moves until writes resume at old spos 0 of slot 2
        self.assertEqual(timeline[1300][:2], (1300, 1300))
        self.assertEqual(timeline[1919][:2], (1919, 1919))
        self.assertEqual(timeline[1920][:2], (0, 1920 + 32))
        self.assertEqual([len(engine.held_wakes), engine.held_sleep], [2, None])

        # One jump by the sum, from the sample after
        resumed_phase = timeline[1920][2]
        self.assertEqual(timeline[1921][:2], (1, (1920 + 32 + 1 + first + second) % 19200))
        self.assertEqual(timeline[1921][2], (resumed_phase + FREQ_INIT * (1 + first + second)) & 0xFFFFFF)
        self.assertEqual(engine.valid_from, 1)
        self.assertEqual(engine.state, "search")
        self.assertEqual(engine.searches[1:], [])

    def test_held_sum_keeps_every_carry(self):
        engine = tracking_engine()
        engine.run([ZERO] * 1300)
        engine.wake(0xC00000)
        engine.wake(0x500000)
        self.assertEqual(engine.held_sleep, 0x1100000)
        for index in range(1300, 1922):
            engine.accept(index, ZERO)
        timeline = engine.timeline
        self.assertEqual(timeline[1921][1], (1920 + 32 + 1 + 0x1100000) % 19200)
        self.assertEqual(timeline[1921][2], (timeline[1920][2] + FREQ_INIT * (1 + 0x1100000)) & 0xFFFFFF)

    def test_resume_at_slot_zero_with_a_positive_offset(self):
        _, writes, samples, wakes, _, _ = read_case(os.path.join(support.CASES, "wake_hold"))
        engine = Engine(Config.from_ring_writes(writes), keep_timeline=True).run(samples, wakes)
        search = engine.searches[2]
        self.assertEqual((search.slot, search.best_offset), (18, 11))
        resumed = engine.timeline[search.resume_index]
        before = engine.timeline[search.resume_index - 1]
        self.assertEqual((before[1], before[3]), (19199, False))
        self.assertEqual((resumed[1], resumed[3]), (19189, True))
        self.assertEqual(engine.timeline[search.resume_index + 11][1], 0)

    def test_loop_update_takes_effect_at_its_sample(self):
        engine = tracking_engine()
        engine.run([ZERO] * 2500)
        apply_abs = engine.timeline[-1][0] + 10
        engine.loop_pending = LoopUpdate(apply_abs, 0x000100, 5, 0, 0)
        for index in range(2500, 2520):
            engine.accept(index, ZERO)
        entries = {entry[0]: entry for entry in engine.timeline[2500:]}
        self.assertEqual(entries[apply_abs][2], (entries[apply_abs - 1][2] + FREQ_INIT) & 0xFFFFFF)
        self.assertEqual(entries[apply_abs + 1][2], (entries[apply_abs][2] + 0x000100) & 0xFFFFFF)
        self.assertNotEqual(entries[apply_abs + 1][2], (entries[apply_abs][2] + FREQ_INIT) & 0xFFFFFF)
        self.assertEqual(engine.loop_updates[0].sample_index, 2500 + 9)

    def test_windows_before_valid_from_are_skipped(self):
        engine = tracking_engine()
        engine.run([ZERO] * 2100)
        engine.valid_from = engine.timeline[-1][0] + 1000
        for index in range(2100, 5000):
            engine.accept(index, ZERO)
        expected = []
        for index in range(2100, 5000):
            sample_abs, fpos, _, _ = engine.timeline[index]
            if fpos % 960 == 959 and sample_abs - 264 >= engine.valid_from:
                expected.append((index, fpos // 960))
        self.assertEqual(engine.tracked_slots, expected)
        self.assertEqual(len(expected), 2)


if __name__ == "__main__":
    unittest.main()
