"""RSRP of a neighbour over PCI pairs, levels, carrier offsets and delays."""

import math
import os
import time
import unittest

import numpy as np

import support
from engine import (NUM_CELLS, SLOT_SAMPLES, SLOTS_PER_FRAME, SYMBOL5_START, SYMBOL6_START, Config, Engine,
                    descramble, resource_elements, rsrp_report)
from gen_cases import measurement_reports, offset_scenario, ring_writes
from gold import nrs_bits
from mte_model import run

SAMPLE_RATE = 1.92e6

# A cell at 1400 per resource element in the samples gives estimates of magnitude 700, as in the
# generated cases
SERVING_AMPLITUDE = 700.0
SERVING_PHASE = 0.3
NEIGHBOUR_PHASE = 2.2

LEVELS_DB = (3, 6, 9, 12)
FREQUENCIES_HZ = (0, 20, 50, 100, 150, 200)

# Slots -6 to -1 are the end of the frame before, so that every subframe of the frame has all
# three lag histories
FIRST_SLOT = -6
SLOTS = np.arange(FIRST_SLOT, SLOTS_PER_FRAME)
SUBFRAMES_BEFORE = -FIRST_SLOT // 2

# Pairs that the engine itself measures, against the vectorized frame
ENGINE_PAIRS = 24


def same_vshift_pairs():
    """Every ordered pair (serving, neighbour) of distinct PCIs with one vshift."""
    return np.array([(serving, neighbour) for serving in range(504) for neighbour in range(504)
                     if serving != neighbour and serving % 6 == neighbour % 6])


class PairCodes:
    """Codes (a, b) of both cells of every pair on each element of every slot in SLOTS, so that
    a cell's estimate is H = y * (a - jb) / 2, and the serving cell's part of the bins."""

    def __init__(self, pairs):
        table = np.zeros((2, 504, SLOTS_PER_FRAME, 4), dtype=np.int32)
        for pci in range(504):
            for slot in range(SLOTS_PER_FRAME):
                for element, (symbol, _) in enumerate(resource_elements(pci % 6)):
                    bits = nrs_bits(pci, slot, symbol)
                    first, second = (bits[2], bits[3]) if element & 1 else (bits[0], bits[1])
                    table[0, pci, slot, element] = 1 - 2 * first
                    table[1, pci, slot, element] = 1 - 2 * second
        frame_slots = SLOTS % SLOTS_PER_FRAME
        self.cells = [(table[0][pairs[:, cell]][:, frame_slots], table[1][pairs[:, cell]][:, frame_slots])
                      for cell in (0, 1)]

        serving = SERVING_AMPLITUDE * np.exp(1j * SERVING_PHASE)
        serving_a, serving_b = self.cells[0]
        self.serving_part = (serving.real * serving_a - serving.imag * serving_b,
                             serving.imag * serving_a + serving.real * serving_b)
        self.neighbour_codes = tuple(code.astype(np.float64) for code in self.cells[1])


def element_times():
    """Time of each slot's NRS symbol of each element, in seconds."""
    starts = np.array([SYMBOL5_START if symbol == 5 else SYMBOL6_START for symbol, _ in resource_elements(0)])
    return (SLOTS[:, None] * SLOT_SAMPLES + starts[None, :]) / SAMPLE_RATE


def received_bins(codes, level_db, frequency_hz, neighbour_phase):
    """Rounded bins of each pair's shared elements: both cells' NRS symbols on their own channels.
    The neighbour's channel turns at frequency_hz against the serving cell's."""
    neighbour = (SERVING_AMPLITUDE * 10 ** (-level_db / 20)
                 * np.exp(1j * (neighbour_phase + 2 * np.pi * frequency_hz * element_times())))
    neighbour_a, neighbour_b = codes.neighbour_codes
    bins_i = codes.serving_part[0] + neighbour.real * neighbour_a - neighbour.imag * neighbour_b
    bins_q = codes.serving_part[1] + neighbour.imag * neighbour_a + neighbour.real * neighbour_b
    return np.floor(bins_i + 0.5).astype(np.int32), np.floor(bins_q + 0.5).astype(np.int32)


def magnitude(real, imag):
    """The model's magnitude, on arrays."""
    larger = np.maximum(np.abs(real), np.abs(imag))
    smaller = np.minimum(np.abs(real), np.abs(imag))
    return np.maximum(larger, larger - (larger >> 3) + (smaller >> 1))


def frame_rsrp(codes, bins, cell):
    """Report word 1 of one frame for cell 0 (serving) or 1 (neighbour) of every pair, from the
    estimates of the model's descrambling, with all three lag histories at every subframe end,
    so that the RSRP accumulator stays 0."""
    code_a, code_b = codes.cells[cell]
    bins_i, bins_q = bins
    estimate_i = ((bins_i * code_a + bins_q * code_b) >> 1).astype(np.int64)
    estimate_q = ((bins_q * code_a - bins_i * code_b) >> 1).astype(np.int64)

    lags = []
    now = slice(-FIRST_SLOT, None)
    for lag in (1, 2, 3):
        back = slice(-FIRST_SLOT - 2 * lag, estimate_i.shape[1] - 2 * lag)
        real = (estimate_i[:, now] * estimate_i[:, back] + estimate_q[:, now] * estimate_q[:, back]) >> 8
        imag = (estimate_q[:, now] * estimate_i[:, back] - estimate_i[:, now] * estimate_q[:, back]) >> 8
        lags.append(magnitude(real.sum(axis=(1, 2)), imag.sum(axis=(1, 2))))
    return (2 * lags[0] + lags[1] + lags[2]) >> 3


class PairSweep:
    """Frame RSRP of both cells of every pair, summed over four neighbour phases a quarter turn
    apart, and the pairs in which one phase alone reads more than 3 dB off."""

    def __init__(self):
        started = time.time()
        self.pairs = same_vshift_pairs()
        self.codes = PairCodes(self.pairs)
        self.readout = {}
        self.phase_misses = {}
        for level in LEVELS_DB:
            for frequency in FREQUENCIES_HZ:
                serving = np.zeros(len(self.pairs), dtype=np.int64)
                neighbour = np.zeros(len(self.pairs), dtype=np.int64)
                missed = np.zeros(len(self.pairs), dtype=bool)
                for quarter in range(4):
                    bins = received_bins(self.codes, level, frequency, NEIGHBOUR_PHASE + quarter * np.pi / 2)
                    serving_frame = frame_rsrp(self.codes, bins, 0)
                    neighbour_frame = frame_rsrp(self.codes, bins, 1)
                    serving += serving_frame
                    neighbour += neighbour_frame
                    missed |= np.abs(self.ratio_db(serving_frame, neighbour_frame) + level) > 3
                self.readout[level, frequency] = (serving, neighbour)
                self.phase_misses[level, frequency] = int(np.sum(missed))
        self.seconds = time.time() - started

    @staticmethod
    def ratio_db(serving, neighbour):
        """Neighbour over serving RSRP in dB; -inf where the neighbour reads 0."""
        ratio = np.full(len(serving), -np.inf)
        reads = neighbour > 0
        ratio[reads] = 10 * np.log10(neighbour[reads] / serving[reads])
        return ratio

    def error_db(self, level, frequency):
        """Neighbour over serving RSRP against the level set, in dB; -inf where the neighbour reads 0."""
        serving, neighbour = self.readout[level, frequency]
        return self.ratio_db(serving, neighbour) + level

    def pair_index(self, serving, neighbour):
        return int(np.flatnonzero((self.pairs[:, 0] == serving) & (self.pairs[:, 1] == neighbour))[0])

    def table(self):
        lines = ["RSRP of a neighbour on the serving cell's elements against the serving cell's, over one frame,",
                 "{:,} ordered PCI pairs of one vshift, serving cell at 1400 per element".format(len(self.pairs)),
                 "",
                 "level  frequency  more than  more than  reading  median  one phase more",
                 "(dB)   (Hz)       3 dB off   6 dB off   0        (dB)    than 3 dB off"]
        for level in LEVELS_DB:
            for frequency in FREQUENCIES_HZ:
                error = self.error_db(level, frequency)
                lines.append("%-7d%-11d%-11d%-11d%-9d%-+8.2f%d"
                             % (-level, frequency, np.sum(np.abs(error) > 3), np.sum(np.abs(error) > 6),
                                np.sum(np.isinf(error)), np.median(error), self.phase_misses[level, frequency]))
        lines += ["", "swept in %.1f s" % self.seconds]
        return "\n".join(lines)


SWEEP = None


def sweep():
    global SWEEP
    if SWEEP is None:
        SWEEP = PairSweep()
    return SWEEP


def engine_frame(serving_pci, neighbour_pci, bins_i, bins_q):
    """Report word 1 of one frame of both cells, from the bins of one pair through the model's
    descrambling, Engine._subframe_end and rsrp_report, after three complete subframes of history."""
    config = Config()
    config.pci[0] = serving_pci
    config.pci[1] = neighbour_pci
    config.enable[0] = config.enable[1] = True
    engine = Engine(config)
    engine.active = 0b11
    for subframe in range(len(SLOTS) // 2):
        if subframe == SUBFRAMES_BEFORE:
            engine.rsrp = [0] * NUM_CELLS
            engine.doppler = [[[0, 0] for _ in range(3)] for _ in range(NUM_CELLS)]
        for parity in (0, 1):
            position = 2 * subframe + parity
            slot = int(SLOTS[position]) % SLOTS_PER_FRAME
            for cell, pci in enumerate((serving_pci, neighbour_pci)):
                for element, (symbol, _) in enumerate(resource_elements(pci % 6)):
                    estimate = descramble(int(bins_i[position, element]), int(bins_q[position, element]),
                                          nrs_bits(pci, slot, symbol), element)
                    engine.channel[cell][engine.subframe_pointer][parity * 4 + element] = estimate
        engine._subframe_end(True, 0)
    return tuple(rsrp_report(engine.rsrp[cell], engine.doppler[cell]) for cell in (0, 1))


class RsrpPairTest(unittest.TestCase):
    def test_vectorized_frame_matches_the_engine(self):
        # The sweep's array code must give exactly what the engine gives, pair by pair
        result = sweep()
        chosen = [result.pair_index(413, 197)] + list(range(0, len(result.pairs), len(result.pairs) // ENGINE_PAIRS))
        pairs = result.pairs[chosen]
        codes = PairCodes(pairs)
        bins_i, bins_q = received_bins(codes, 6, 20, NEIGHBOUR_PHASE)
        expected = (frame_rsrp(codes, (bins_i, bins_q), 0), frame_rsrp(codes, (bins_i, bins_q), 1))
        for number, (serving, neighbour) in enumerate(pairs):
            with self.subTest(serving=int(serving), neighbour=int(neighbour)):
                self.assertEqual(engine_frame(int(serving), int(neighbour), bins_i[number], bins_q[number]),
                                 (expected[0][number], expected[1][number]))

    def test_neighbour_on_the_serving_elements_over_pci_pairs(self):
        # At 6 dB below the serving cell and up to 200 Hz apart, no pair may read 0, and at most
        # 0.2% of the pairs may read more than 3 dB off
        result = sweep()
        print("\n" + result.table())
        for frequency in FREQUENCIES_HZ:
            error = result.error_db(6, frequency)
            with self.subTest(frequency=frequency):
                self.assertEqual(int(np.sum(np.isinf(error))), 0)
                self.assertLessEqual(np.mean(np.abs(error) > 3), 0.002)

    def test_pci_413_beside_197_within_3_db(self):
        result = sweep()
        serving, neighbour = result.readout[6, 0]
        index = result.pair_index(413, 197)
        ratio = serving[index] / neighbour[index] if neighbour[index] > 0 else math.inf
        print("\nPCI 413 serving, 197 at 6 dB below, 0 Hz: RSRP ratio %.2f" % ratio)
        self.assertLessEqual(abs(10 * math.log10(ratio / 4)), 3.0)


def full_report_ratios(report_words):
    """RSRP of cell 0 over cell 1 in every report of one frame."""
    ratios = []
    for report in measurement_reports(report_words):
        rsrp = {cell: value for cell, slots, value in report if slots == SLOTS_PER_FRAME}
        if 0 in rsrp and 1 in rsrp:
            ratios.append(rsrp[0] / rsrp[1] if rsrp[1] > 0 else math.inf)
    return ratios


def case_ratios(name):
    with open(os.path.join(support.CASES, name, "reports.hex")) as handle:
        return full_report_ratios([int(line, 16) for line in handle])


def offset_ratios(serving_pci, neighbour_pci, offset_hz, delay=0):
    """Ratios of the reports of one frame, with the neighbour 6 dB below the serving cell, through
    the model engine."""
    scenario, settings = offset_scenario("offset", 11, serving_pci, neighbour_pci, offset_hz, delay)
    wakes = [(wake.before_index, wake.sleep_count) for wake in scenario.wakes]
    engine = run(ring_writes(scenario.cells, settings), scenario.sample_words(), wakes)
    return full_report_ratios(engine.report_words)


def within_3_db(ratio):
    return abs(10 * math.log10(ratio / 4)) <= 3.0


class RsrpCaseTest(unittest.TestCase):
    def test_shared_five_reports_within_3_db(self):
        ratios = case_ratios("rsrp_shared")
        print("\nrsrp_shared, RSRP ratio of each report of one frame: %s" % " ".join("%.2f" % r for r in ratios))
        self.assertEqual(len(ratios), 5)
        for ratio in ratios:
            self.assertTrue(within_3_db(ratio), ratio)

    def test_offset_five_reports_within_3_db(self):
        # PCI 134 serving, 137 on other subcarriers 6 dB below and 200 Hz above
        ratios = case_ratios("rsrp_offset")
        print("\nrsrp_offset, RSRP ratio of each report of one frame: %s" % " ".join("%.2f" % r for r in ratios))
        self.assertEqual(len(ratios), 5)
        for ratio in ratios:
            self.assertTrue(within_3_db(ratio), ratio)


class RsrpOffsetTest(unittest.TestCase):
    def test_other_subcarriers_150_hz_below(self):
        # PCI 401 serving, 397 on other subcarriers 6 dB below and 150 Hz below
        ratios = offset_ratios(401, 397, -150.0)
        print("\n401 with 397 at -150 Hz, RSRP ratio of each report of one frame: %s"
              % " ".join("%.2f" % r for r in ratios))
        self.assertEqual(len(ratios), 5)
        for ratio in ratios:
            self.assertTrue(within_3_db(ratio), ratio)

    def test_other_subcarriers_delayed_at_200_hz(self):
        # A neighbour whose frame comes 0 to 9 samples after the serving cell's, 200 Hz either way
        worst = {}
        for offset in (-200.0, 200.0):
            for delay in range(10):
                ratios = offset_ratios(349, 214, offset, delay)
                with self.subTest(offset=offset, delay=delay):
                    self.assertEqual(len(ratios), 5)
                    for ratio in ratios:
                        self.assertTrue(within_3_db(ratio), ratio)
                worst[offset, delay] = max(abs(10 * math.log10(ratio / 4)) for ratio in ratios)
        print("\nPCI 349 with 214 at 6 dB below, 0 to 9 samples late, +-200 Hz: worst report %.2f dB off"
              % max(worst.values()))


def lone_cell_bias_db(snr_db, frames, trials=4000, amplitude=SERVING_AMPLITUDE):
    """Mean report word 1 of a lone cell over frames whole frames against 4 |h|^2 / 256 a
    complete subframe, in dB, with complex noise on every estimate at snr_db below |h|^2. With
    amplitude 0 the cell is absent and |h| is only the noise's scale."""
    generator = np.random.default_rng(5)
    slots = -FIRST_SLOT + SLOTS_PER_FRAME * frames
    sigma = SERVING_AMPLITUDE * 10 ** (-snr_db / 20) / math.sqrt(2)
    channel = amplitude * np.exp(1j * generator.uniform(0, 2 * np.pi, (trials, 1, 1)))
    noise = generator.standard_normal((trials, slots, 4)) + 1j * generator.standard_normal((trials, slots, 4))
    estimates = channel + sigma * noise
    estimate_i = np.floor(estimates.real).astype(np.int64)
    estimate_q = np.floor(estimates.imag).astype(np.int64)
    lags = []
    now = slice(-FIRST_SLOT, None)
    for lag in (1, 2, 3):
        back = slice(-FIRST_SLOT - 2 * lag, slots - 2 * lag)
        real = (estimate_i[:, now] * estimate_i[:, back] + estimate_q[:, now] * estimate_q[:, back]) >> 8
        imag = (estimate_q[:, now] * estimate_i[:, back] - estimate_i[:, now] * estimate_q[:, back]) >> 8
        lags.append(magnitude(real.sum(axis=(1, 2)), imag.sum(axis=(1, 2))))
    reports = (2 * lags[0] + lags[1] + lags[2]) >> 3
    due = 4 * (SLOTS_PER_FRAME // 2) * frames * SERVING_AMPLITUDE ** 2 / 256
    return 10 * math.log10(reports.mean() / due)


class RsrpNoiseTest(unittest.TestCase):
    def test_lone_cell_in_noise(self):
        # The magnitudes take the noise's power in with the cell's, more over a shorter interval
        lines = []
        for snr in (-10, -6, 0, 6):
            biases = [lone_cell_bias_db(snr, frames) for frames in (1, 5)]
            lines.append("%+4d dB per element: %+.2f dB over one frame, %+.2f dB over five" % (snr, *biases))
            if snr >= -6:
                with self.subTest(snr=snr):
                    self.assertLess(abs(biases[0]), 0.5)
                    self.assertLess(abs(biases[1]), 0.1)
        print("\nLone cell in noise, mean RSRP against its own power:\n" + "\n".join(lines))

    def test_absent_cell_in_noise(self):
        # A cell that sends nothing reads the magnitudes of noise sums, less over a longer interval
        floors = [lone_cell_bias_db(0, frames, amplitude=0.0) for frames in (1, 5)]
        print("\nAbsent cell, mean RSRP against the noise power per element: %+.2f dB over one frame, "
              "%+.2f dB over five" % tuple(floors))
        self.assertLess(floors[0], -9.0)
        self.assertLess(floors[1], floors[0] - 3.0)


if __name__ == "__main__":
    unittest.main()
