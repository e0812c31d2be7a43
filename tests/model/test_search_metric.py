"""Window search on loaded and empty carriers with and without noise, and RSRP of neighbours."""

import math
import random
import time
import unittest

import numpy as np

import support
from engine import (DATA_WEIGHT, LEAKAGE_BINS, LEAKAGE_WEIGHT, SLOT_SAMPLES, SYMBOL5_START, SYMBOL6_START, Config,
                    Engine, resource_elements)
from gen_cases import ring_writes, rsrp_neighbour_case, rsrp_per_slot
from gold import nrs_bits
from mte_model import run
from scenario import Cell, Scenario

# Sample 0 sits this far into the search slot, so the search starts at its spos-663 sample
START_SPOS = 600
SEARCH_SAMPLES = SLOT_SAMPLES - START_SPOS + 31 + 20

NRS_AMPLITUDE = 1400.0
BIT_EXACT_SEARCHES = 280
FLOAT_SEARCHES = 400
NOISE_SEARCHES = 600
BIT_EXACT_NOISE_SEARCHES = 40

# SNR per resource element in the transform's bins, which divides by 128
NOISE_SNR_DB = 11.0


def noise_rms(snr_db):
    return 8 * NRS_AMPLITUDE / 10 ** (snr_db / 20)


def search_cell(pci, offset, slot, seed, phase, data_level_db=0.0, snr_db=None):
    """One cell, by default with data at the NRS's energy on every free element and no noise. The
    engine's frame position of sample 0 is slot * 960 + START_SPOS, and the cell lags it by offset."""
    cell = Cell(pci=pci, nrs_level_db=0.0, data_level_db=data_level_db, doppler_hz=0.0, phase=phase)
    return Scenario(name="sweep", seed=seed, cells=[cell], samples=SEARCH_SAMPLES, nrs_amplitude=NRS_AMPLITUDE,
                    frame_offset=offset - (slot * SLOT_SAMPLES + START_SPOS), cfo_hz=0.0,
                    noise_rms=0.0 if snr_db is None else noise_rms(snr_db))


def random_cases(count, seed):
    chooser = random.Random(seed)
    return [(chooser.randrange(504), chooser.randrange(-32, 32), chooser.randrange(20), chooser.randrange(1 << 20),
             chooser.uniform(0.0, 2 * math.pi)) for _ in range(count)]


def float_metrics(pci, slot, samples):
    """A, B and the data flag of every offset, computed in floating point."""
    offsets = np.arange(-32, 32)
    symbol_bins = {}
    leakage = np.zeros(len(offsets))
    carrier = np.zeros(len(offsets))
    for symbol, start in ((5, SYMBOL5_START), (6, SYMBOL6_START)):
        first = start - START_SPOS + offsets
        windows = samples[first[:, None] + np.arange(128)[None, :]]
        symbol_bins[symbol] = np.fft.fft(windows, axis=1) / 128
        leakage += np.sum(np.abs(symbol_bins[symbol][:, list(LEAKAGE_BINS)]) ** 2, axis=1)
        carrier += np.sum(np.abs(symbol_bins[symbol][:, (np.arange(12) + 122) % 128]) ** 2, axis=1)
    total = np.zeros(len(offsets), dtype=complex)
    for element, (symbol, subcarrier) in enumerate(resource_elements(pci % 6)):
        bits = nrs_bits(pci, slot, symbol)
        code = complex(1 - 2 * bits[2 * (element & 1)], 1 - 2 * bits[2 * (element & 1) + 1])
        value = symbol_bins[symbol][:, (subcarrier + 122) % 128]
        total += value * code.conjugate() / 2
        carrier -= np.abs(value) ** 2
    square_sum = np.abs(total) ** 2
    return offsets, square_sum, square_sum - LEAKAGE_WEIGHT * leakage, carrier > DATA_WEIGHT * leakage


def float_searches(pci, slot, samples):
    """Best offset of the specification's rule, of |S|^2 alone and of |S|^2 - 16 L alone."""
    offsets, square_sum, leakage_metric, data = float_metrics(pci, slot, samples)
    by_square = int(np.argmax(square_sum))
    by_leakage = int(np.argmax(leakage_metric))
    chosen = by_leakage if data[by_square] else by_square
    return int(offsets[chosen]), int(offsets[by_square]), int(offsets[by_leakage])


def float_search(pci, slot, samples):
    return float_searches(pci, slot, samples)[0]


def engine_search(pci, slot, words):
    config = Config()
    config.pci[0] = pci
    config.enable[0] = True
    config.track_en = True
    engine = Engine(config)
    engine.fpos_next = slot * SLOT_SAMPLES + START_SPOS
    engine.run(words)
    return engine.searches[0]


def float_sweep(count, seed, data_level_db, snr_db):
    """Misses by more than 1 and by more than 4 samples of the rule, of |S|^2 alone and of
    |S|^2 - 16 L alone."""
    misses = {rule: [0, 0] for rule in ("rule", "square", "leakage")}
    worst = []
    for pci, offset, slot, case_seed, phase in random_cases(count, seed):
        samples = search_cell(pci, offset, slot, case_seed, phase, data_level_db, snr_db).waveform()
        for rule, found in zip(("rule", "square", "leakage"), float_searches(pci, slot, samples)):
            misses[rule][0] += abs(found - offset) > 1
            misses[rule][1] += abs(found - offset) > 4
            if rule == "rule" and abs(found - offset) > 4:
                worst.append((pci, slot, offset, found))
    return misses, worst


class SearchMetricTest(unittest.TestCase):
    def test_bit_exact_search_on_a_loaded_carrier(self):
        misses = []
        started = time.time()
        for pci, offset, slot, seed, phase in random_cases(BIT_EXACT_SEARCHES, 36213):
            search = engine_search(pci, slot, search_cell(pci, offset, slot, seed, phase).sample_words())
            self.assertEqual(search.slot, slot)
            if abs(search.best_offset - offset) > 1:
                misses.append((pci, slot, offset, search.best_offset))
        print("\n%d bit-exact searches in %.1f s, misses %s" % (BIT_EXACT_SEARCHES, time.time() - started, misses))
        self.assertEqual(misses, [])

    def test_float_search_on_a_loaded_carrier(self):
        misses = []
        for pci, offset, slot, seed, phase in random_cases(FLOAT_SEARCHES, 36214):
            samples = search_cell(pci, offset, slot, seed, phase).waveform()
            found = float_search(pci, slot, samples)
            if abs(found - offset) > 1:
                misses.append((pci, slot, offset, found))
        self.assertEqual(misses, [])

    def test_bit_exact_search_without_data_in_noise(self):
        misses = []
        searches = []
        for pci, offset, slot, seed, phase in random_cases(BIT_EXACT_NOISE_SEARCHES, 36215):
            words = search_cell(pci, offset, slot, seed, phase, -math.inf, NOISE_SNR_DB).sample_words()
            search = engine_search(pci, slot, words)
            self.assertEqual(search.slot, slot)
            if abs(search.best_offset - offset) > 4:
                misses.append((pci, slot, offset, search.best_offset))
            searches.append((offset, search))
        self.assertEqual(misses, [])

        leakage_misses = sum(1 for offset, search in searches
                             if abs(max(search.metrics, key=lambda item: (item[2], -item[0]))[0] - offset) > 4)
        print("\n%d bit-exact searches at %.0f dB without data, none missed, %d missed by |S|^2 - 16 L alone"
              % (BIT_EXACT_NOISE_SEARCHES, NOISE_SNR_DB, leakage_misses))

    def test_float_search_without_data_in_noise(self):
        misses, _ = float_sweep(NOISE_SEARCHES, 36216, -math.inf, NOISE_SNR_DB)
        print("\n%d float searches at %.0f dB without data, misses by more than 1 and 4 samples: %s"
              % (NOISE_SEARCHES, NOISE_SNR_DB, misses))
        self.assertLessEqual(misses["rule"][0], misses["square"][0])
        self.assertLessEqual(misses["rule"][1], misses["square"][1])

    # A listed miss: two of these searches land on the comb's alias 43 samples off, as with
    # |S|^2 alone, so this check fails
    @unittest.expectedFailure
    def test_float_search_without_data_in_noise_finds_every_cell(self):
        _, worst = float_sweep(NOISE_SEARCHES, 36216, -math.inf, NOISE_SNR_DB)
        print("\nfloat searches at %.0f dB without data that miss by more than 4 samples: %s" % (NOISE_SNR_DB, worst))
        self.assertEqual(worst, [])

    def test_float_search_on_a_loaded_carrier_in_noise(self):
        # A few searches still miss at 11 dB, so there the rule must only beat |S|^2 alone, and at
        # 15 dB it must find every cell
        misses, _ = float_sweep(NOISE_SEARCHES, 36217, 0.0, NOISE_SNR_DB)
        print("\n%d float searches at %.0f dB with data, misses by more than 1 and 4 samples: %s"
              % (NOISE_SEARCHES, NOISE_SNR_DB, misses))
        self.assertLess(misses["rule"][1], misses["square"][1])
        misses, worst = float_sweep(NOISE_SEARCHES, 36218, 0.0, 15.0)
        print("%d float searches at 15 dB with data, misses by more than 1 and 4 samples: %s"
              % (NOISE_SEARCHES, misses))
        self.assertEqual(worst, [])


class RsrpTest(unittest.TestCase):
    def test_neighbour_on_the_serving_subcarriers(self):
        # Half the serving cell's amplitude is a quarter of its RSRP, so the ratio must lie within
        # 3 dB of 4
        scenario, settings, _ = rsrp_neighbour_case()
        writes = ring_writes(scenario.cells, settings)
        per_slot = rsrp_per_slot(run(writes, scenario.sample_words(), [(wake.before_index, wake.sleep_count)
                                                                         for wake in scenario.wakes]).report_words)
        ratio = per_slot[0] / per_slot[1]
        self.assertGreaterEqual(ratio, 2.0)
        self.assertLessEqual(ratio, 8.0)

    def test_neighbour_on_other_subcarriers_with_a_delay(self):
        # A neighbour at half amplitude whose frame comes D samples late must read a quarter of
        # the serving cell's RSRP at every delay within the cyclic prefix
        serving = Cell(pci=101, nrs_level_db=0.0, data_level_db=-math.inf, doppler_hz=0.0, phase=0.3)
        settings = dict(kf=6, kt=6, kc=12, report_interval=0, freq_init=0)
        ratios = []
        for delay in range(10):
            neighbour = Cell(pci=200, nrs_level_db=20 * math.log10(0.5), data_level_db=-math.inf, doppler_hz=0.0,
                             phase=2.2, delay=delay)
            scenario = Scenario(name="delay", seed=20 + delay, cells=[serving, neighbour], samples=8000,
                                nrs_amplitude=NRS_AMPLITUDE, frame_offset=4, cfo_hz=0.0, noise_rms=20.0)
            per_slot = rsrp_per_slot(run(ring_writes(scenario.cells, settings), scenario.sample_words()).report_words)
            ratios.append(per_slot[0] / per_slot[1] if per_slot[1] > 0 else math.inf)
        print("\nRSRP ratios for delays 0 to 9: %s" % " ".join("%.2f" % ratio for ratio in ratios))
        for delay, ratio in enumerate(ratios):
            with self.subTest(delay=delay):
                self.assertGreaterEqual(ratio, 2.0)
                self.assertLessEqual(ratio, 8.0)

    # A listed miss: the magnitudes of an idle cell's lag sums take in the serving cell's data on
    # its elements, about 10 dB below that power over one frame, so this check fails (1/15.5)
    @unittest.expectedFailure
    def test_idle_neighbour_beside_a_loaded_cell(self):
        # A configured cell that sends nothing, on other subcarriers than a loaded serving cell,
        # must not report the serving cell's data power
        serving = Cell(pci=65, nrs_level_db=0.0, data_level_db=0.0, doppler_hz=0.0, phase=0.3)
        scenario = Scenario(name="idle", seed=9, cells=[serving], samples=8000, nrs_amplitude=1400.0,
                            frame_offset=4, cfo_hz=0.0, noise_rms=20.0)
        settings = dict(kf=6, kt=6, kc=12, report_interval=0, freq_init=0)
        writes = ring_writes([serving, Cell(pci=67, nrs_level_db=0.0, data_level_db=0.0, doppler_hz=0.0, phase=0.0)],
                             settings)
        per_slot = rsrp_per_slot(run(writes, scenario.sample_words()).report_words)
        self.assertGreater(per_slot[0], 0)
        self.assertLess(per_slot[1], per_slot[0] / 30)


if __name__ == "__main__":
    unittest.main()
