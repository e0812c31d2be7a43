"""Saturation at every stage that can overflow."""

import unittest

import support
from dsp import SaturationCounter, fft128, rotate, sat16, sat32s, sat32u, subcarrier_bin
from engine import Config, Engine, resource_elements
from gold import nrs_bits


def engine_with_serving_cell(pci=12):
    config = Config()
    config.pci[0] = pci
    config.enable[0] = True
    config.loop_en = True
    return Engine(config)


class SaturationTest(unittest.TestCase):
    def test_clamps(self):
        self.assertEqual([sat16(v) for v in (-40000, -32768, 32767, 32768)], [-32768, -32768, 32767, 32767])
        self.assertEqual([sat32s(v) for v in (-(1 << 31) - 1, (1 << 31))], [-(1 << 31), (1 << 31) - 1])
        self.assertEqual([sat32u(v) for v in (-1, 1 << 32)], [0, (1 << 32) - 1])

    def test_rotator(self):
        counter = SaturationCounter()
        # 225 degrees turns (-32768, -32768) onto +I at 32768
        self.assertEqual(rotate(-32768, -32768, 160 << 16, counter), (32767, 0))
        self.assertEqual(counter.get("rotator"), 1)
        # 45 degrees reaches -32768 exactly, which fits
        self.assertEqual(rotate(-32768, -32768, 32 << 16, counter), (-32768, 0))
        self.assertEqual(rotate(-32768, 32767, 32 << 16, counter), (0, 32767))
        self.assertEqual(counter.get("rotator"), 2)

    def test_first_transform_stage(self):
        counter = SaturationCounter()
        samples = [(0, 0)] * 128
        samples[0] = (32767, 0)
        samples[64] = (-32768, 0)
        bins = fft128(samples, counter)
        self.assertEqual(counter.get("transform"), 1)
        # 65536 / 2 would wrap to -32768 in 16 bits and give -512 in every odd bin
        self.assertEqual(bins[1], (512, 0))
        self.assertEqual(bins[127], (512, 0))
        self.assertEqual(bins[0], (0, 0))

    def test_power_accumulators(self):
        # RSSI is unsigned. RSRP is signed, because the products of the two slots' estimates can
        # sum below zero, and a report gives 0 for a negative RSRP.
        for sign, start, end in ((1, (1 << 31) - 5, (1 << 31) - 1), (-1, -(1 << 31) + 5, -(1 << 31))):
            with self.subTest(sign=sign):
                engine = engine_with_serving_cell()
                engine.active = 1
                engine.rsrp[0] = start
                engine.rssi[0] = (1 << 32) - 5
                engine._measure_slot([(20000, -20000)] * 128, [(20000, -20000)] * 128, 0)
                self.assertEqual(engine.rssi[0], (1 << 32) - 1)
                self.assertEqual(engine.rsrp[0], start)
                pointer = engine.subframe_pointer
                engine.channel[0][pointer] = [(20000, -20000)] * 4 + [(20000 * sign, -20000 * sign)] * 4
                engine._subframe_end(True, 1000)
                self.assertEqual(engine.rsrp[0], end)
                engine._report_boundary(1, 1)
                self.assertEqual(engine.report_words[1], max(0, end))

    def test_rsrp_pairs_the_same_element_of_both_slots(self):
        # Each product is shifted before the four are summed, which gives 1 + 1 + 0 - 1 here
        # where a shift of the sum would give 2. An incomplete subframe adds nothing.
        engine = engine_with_serving_cell()
        engine.active = 1
        even = [(1, 0), (0, 1), (0, 1), (1, 0)]
        odd = [(300, 0), (0, 300), (300, 0), (-1, 0)]
        engine.channel[0][engine.subframe_pointer] = even + odd
        engine._subframe_end(True, 1000)
        self.assertEqual(engine.rsrp[0], 1)
        engine.channel[0][engine.subframe_pointer] = [(3000, 0)] * 8
        engine._subframe_end(False, 1000)
        self.assertEqual(engine.rsrp[0], 1)

    def test_doppler_sum_and_frequency_error(self):
        engine = engine_with_serving_cell()
        engine.active = 1
        engine.history[0] = 0b001
        engine.doppler[0][0] = [(1 << 31) - 100, (1 << 31) - 100]
        # The current subframe leads the previous one by 90 degrees at full scale
        engine.channel[0][engine.subframe_pointer] = [(0, 32767)] * 8
        engine.channel[0][(engine.subframe_pointer - 1) % 4] = [(32767, 0)] * 8
        engine._subframe_end(True, 1000)
        self.assertEqual(engine.doppler[0][0], [(1 << 31) - 100, (1 << 31) - 1])
        self.assertEqual(engine.loop_pending.e_f, 32767)
        self.assertEqual(engine.saturation.get("e_f"), 1)

    def test_timing_adjust(self):
        engine = engine_with_serving_cell()
        engine.config.kf = 0
        engine.config.kt = 0
        engine.config.kc = 0
        engine._loop_update(32767, 32767, 0)
        self.assertEqual(engine.loop_pending.timing_adjust, 32767)
        self.assertEqual(engine.loop_pending.freq_word, 32767)

    def test_comparison_catches_a_wrapped_value(self):
        wrapped = ((32767 + 32768 + 1) >> 1) - 65536
        self.assertTrue(support.mismatches([wrapped], [sat16((32767 + 32768 + 1) >> 1)]))


if __name__ == "__main__":
    unittest.main()
