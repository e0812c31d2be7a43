"""Transform against a floating-point DFT."""

import random
import unittest

import numpy as np

import support
from dsp import W_I, W_Q, bitrev7, fft128


# Stage 0 adds at most 0.5 LSB of rounding and every later stage 0.75 (a rounded
# product, then a rounded halving), while errors from earlier stages do not grow.
ROUNDING = 0.5 + 6 * 0.75


def reference(samples):
    values = np.array([complex(i, q) for i, q in samples])
    return [(value.real, value.imag) for value in np.fft.fft(values) / 128]


class TransformTest(unittest.TestCase):
    def test_twiddle_values(self):
        self.assertEqual((W_I[0], W_Q[0]), (32767, 0))
        self.assertEqual((W_I[16], W_Q[16]), (23170, -23170))
        self.assertEqual((W_I[32], W_Q[32]), (0, -32767))
        self.assertEqual((W_I[48], W_Q[48]), (-23170, -23170))

    def test_bit_reversal(self):
        self.assertEqual([bitrev7(value) for value in (0, 1, 2, 64, 127)], [0, 64, 32, 1, 127])

    def test_small_random_inputs(self):
        chooser = random.Random(11)
        for _ in range(200):
            samples = [(chooser.randint(-1000, 1000), chooser.randint(-1000, 1000)) for _ in range(128)]
            self.assertEqual(support.mismatches(fft128(samples), reference(samples), tolerance=ROUNDING), [])

    def test_tones(self):
        for amplitude in (1000, 20000):
            for bin_number in (0, 1, 5, 64, 122, 127):
                samples = [(round(amplitude * np.cos(2 * np.pi * bin_number * n / 128)),
                            round(amplitude * np.sin(2 * np.pi * bin_number * n / 128))) for n in range(128)]
                # Twiddles of 32767 instead of 32768 lose up to one part in 2^15 in each of six stages
                tolerance = ROUNDING + 6 * amplitude / 32768
                with self.subTest(amplitude=amplitude, bin=bin_number):
                    self.assertEqual(support.mismatches(fft128(samples), reference(samples), tolerance), [])

    def test_comparison_catches_a_wrong_bin(self):
        chooser = random.Random(12)
        samples = [(chooser.randint(-1000, 1000), chooser.randint(-1000, 1000)) for _ in range(128)]
        bins = fft128(samples)
        bins[37] = (bins[37][0] + 2 * ROUNDING, bins[37][1])
        self.assertEqual(len(support.mismatches(bins, reference(samples), tolerance=ROUNDING)), 1)


if __name__ == "__main__":
    unittest.main()
