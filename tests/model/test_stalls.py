"""Report stalls: a report that does not fit waits and the slots behind it are skipped."""

import unittest

import support  # noqa: F401
from engine import Config, Engine

ZERO = 0

# With zero samples the first search keeps d = -32, so tracking resumes at sample 1920
# with fpos 1952, and the sample at spos 959 of slot 3 is 3807.
REPORT_SAMPLE = 3 * 960 + 959 - 32


def engine_with_cells(cells):
    config = Config()
    for cell in range(cells):
        config.pci[cell] = 99 + 7 * cell
        config.enable[cell] = True
    config.report_interval = 0
    config.track_en = True
    config.report_en = True
    return Engine(config)


def slots_of(engine):
    return [slot for _, slot in engine.tracked_slots]


class StallTest(unittest.TestCase):
    def test_report_that_does_not_fit_skips_slots(self):
        engine = engine_with_cells(3).run([ZERO] * 10000, stalls=[(REPORT_SAMPLE - 100, 7000)])
        self.assertEqual(engine.overruns, 3)
        self.assertEqual(slots_of(engine), [2, 3, 7, 8, 9])

        # Slots 4 and 5, then 6 and 7 end incomplete, so the next report follows slots 8 and 9
        self.assertEqual([index for index, mask in engine.report_boundaries],
                         [1920, REPORT_SAMPLE, REPORT_SAMPLE + 6 * 960])

    def test_report_that_fits_goes_on(self):
        engine = engine_with_cells(2).run([ZERO] * 10000, stalls=[(REPORT_SAMPLE - 100, 7000)])
        self.assertEqual(engine.overruns, 0)
        self.assertEqual(slots_of(engine), [2, 3, 4, 5, 6, 7, 8, 9])

    def test_stall_between_reports_has_no_effect(self):
        engine = engine_with_cells(16).run([ZERO] * 10000, stalls=[(REPORT_SAMPLE + 100, REPORT_SAMPLE + 900)])
        self.assertEqual(engine.overruns, 0)
        self.assertEqual(len(engine.tracked_slots), 8)

    def test_no_stall_no_overrun(self):
        engine = engine_with_cells(16).run([ZERO] * 10000)
        self.assertEqual((engine.overruns, engine.blocked_until), (0, -1))


if __name__ == "__main__":
    unittest.main()
