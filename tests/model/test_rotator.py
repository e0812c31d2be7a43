"""Rotator and NCO tables against a floating-point rotation."""

import cmath
import math
import random
import unittest

import support
from dsp import COS, ROTATOR_SCALE, SIN, TWIDDLE_SCALE, rotate


def float_rotation(i_part, q_part, phase):
    angle = 2 * math.pi * ((phase >> 16) & 0xFF) / 256
    value = complex(i_part, q_part) * cmath.exp(-1j * angle) * ROTATOR_SCALE / 32768
    return value.real, value.imag


class RotatorTest(unittest.TestCase):
    def test_table_values(self):
        self.assertEqual((COS[0], SIN[0]), (23170, 0))
        self.assertEqual((COS[32], SIN[32]), (16384, 16384))
        self.assertEqual((COS[64], SIN[64]), (0, 23170))
        self.assertEqual((COS[128], SIN[128]), (-23170, 0))
        self.assertEqual((COS[224], SIN[224]), (16384, -16384))

    def test_tables_are_far_from_rounding_ties(self):
        # Float rounding could only move an entry whose scaled value ends in about .5
        for scale, steps, count in ((ROTATOR_SCALE, 256, 256), (TWIDDLE_SCALE, 128, 64)):
            for index in range(count):
                for value in (scale * math.cos(2 * math.pi * index / steps), scale * math.sin(2 * math.pi * index / steps)):
                    self.assertGreater(abs(value - math.floor(value) - 0.5), 1e-6)

    def test_random_samples(self):
        chooser = random.Random(21)
        actual = []
        expected = []
        for _ in range(5000):
            i_part = chooser.randint(-32768, 32767)
            q_part = chooser.randint(-32768, 32767)
            phase = chooser.getrandbits(24)
            actual.append(rotate(i_part, q_part, phase))
            expected.append(float_rotation(i_part, q_part, phase))
        # Table entries are rounded to 0.5 LSB, so a full-scale input can be off by
        # about 1.4 LSB before the final rounding of 0.5.
        self.assertEqual(support.mismatches(actual, expected, tolerance=2.0), [])

    def test_only_the_index_bits_count(self):
        self.assertEqual(rotate(12345, -2345, 0x3A0000), rotate(12345, -2345, 0x3AFFFF))

    def test_comparison_catches_the_wrong_direction(self):
        i_part, q_part, phase = 20000, 5000, 0x200000
        wrong = float_rotation(i_part, q_part, (-phase) & 0xFFFFFF)
        self.assertTrue(support.mismatches([rotate(i_part, q_part, phase)], [wrong], tolerance=2.0))


if __name__ == "__main__":
    unittest.main()
