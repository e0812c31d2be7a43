"""Window search on a loaded carrier, and RSRP of cells that share subcarriers."""

import math
import random
import time
import unittest

import numpy as np

import support
from engine import (LEAKAGE_BINS, LEAKAGE_WEIGHT, SLOT_SAMPLES, SYMBOL5_START, SYMBOL6_START, Config, Engine,
                    resource_elements)
from gen_cases import ring_writes, rsrp_neighbour_case, rsrp_per_slot
from gold import nrs_bits
from mte_model import run
from scenario import Cell, Scenario

# Sample 0 sits this far into the search slot, so the search starts at its spos-663 sample
START_SPOS = 600
SEARCH_SAMPLES = SLOT_SAMPLES - START_SPOS + 31 + 20

BIT_EXACT_SEARCHES = 280
FLOAT_SEARCHES = 400


def loaded_cell(pci, offset, slot, seed, phase):
    """One cell with data at the NRS's energy on every free element and no noise. The engine's
    frame position of sample 0 is slot * 960 + START_SPOS, and the cell lags it by offset."""
    cell = Cell(pci=pci, nrs_level_db=0.0, data_level_db=0.0, doppler_hz=0.0, phase=phase)
    return Scenario(name="sweep", seed=seed, cells=[cell], samples=SEARCH_SAMPLES, nrs_amplitude=1400.0,
                    frame_offset=offset - (slot * SLOT_SAMPLES + START_SPOS), cfo_hz=0.0, noise_rms=0.0)


def random_cases(count, seed):
    chooser = random.Random(seed)
    return [(chooser.randrange(504), chooser.randrange(-32, 32), chooser.randrange(20), chooser.randrange(1 << 20),
             chooser.uniform(0.0, 2 * math.pi)) for _ in range(count)]


def float_search(pci, slot, samples):
    """Best offset of the specification's metric, computed in floating point."""
    offsets = np.arange(-32, 32)
    metric = np.zeros(len(offsets))
    symbol_bins = {}
    for symbol, start in ((5, SYMBOL5_START), (6, SYMBOL6_START)):
        first = start - START_SPOS + offsets
        windows = samples[first[:, None] + np.arange(128)[None, :]]
        symbol_bins[symbol] = np.fft.fft(windows, axis=1) / 128
        metric -= LEAKAGE_WEIGHT * np.sum(np.abs(symbol_bins[symbol][:, list(LEAKAGE_BINS)]) ** 2, axis=1)
    total = np.zeros(len(offsets), dtype=complex)
    for element, (symbol, subcarrier) in enumerate(resource_elements(pci % 6)):
        bits = nrs_bits(pci, slot, symbol)
        code = complex(1 - 2 * bits[2 * (element & 1)], 1 - 2 * bits[2 * (element & 1) + 1])
        total += symbol_bins[symbol][:, (subcarrier + 122) % 128] * code.conjugate() / 2
    metric += np.abs(total) ** 2
    return int(offsets[np.argmax(metric)])


class SearchMetricTest(unittest.TestCase):
    def test_bit_exact_search_on_a_loaded_carrier(self):
        misses = []
        started = time.time()
        for pci, offset, slot, seed, phase in random_cases(BIT_EXACT_SEARCHES, 36213):
            config = Config()
            config.pci[0] = pci
            config.enable[0] = True
            config.track_en = True
            engine = Engine(config)
            engine.fpos_next = slot * SLOT_SAMPLES + START_SPOS
            engine.run(loaded_cell(pci, offset, slot, seed, phase).sample_words())
            search = engine.searches[0]
            self.assertEqual(search.slot, slot)
            if abs(search.best_offset - offset) > 1:
                misses.append((pci, slot, offset, search.best_offset))
        print("\n%d bit-exact searches in %.1f s, misses %s" % (BIT_EXACT_SEARCHES, time.time() - started, misses))
        self.assertEqual(misses, [])

    def test_float_search_on_a_loaded_carrier(self):
        misses = []
        for pci, offset, slot, seed, phase in random_cases(FLOAT_SEARCHES, 36214):
            samples = loaded_cell(pci, offset, slot, seed, phase).waveform()
            found = float_search(pci, slot, samples)
            if abs(found - offset) > 1:
                misses.append((pci, slot, offset, found))
        self.assertEqual(misses, [])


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
