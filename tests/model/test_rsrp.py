"""RSRP of a neighbour on the serving cell's NRS elements over PCI pairs, levels and frequencies."""

import math
import os
import time
import unittest

import numpy as np

import support
from engine import (EVEN_SLOT, NUM_CELLS, ODD_SLOT, SLOT_SAMPLES, SLOTS_PER_FRAME, SYMBOL5_START, SYMBOL6_START,
                    Config, Engine, descramble, resource_elements, rsrp_increment)
from gen_cases import measurement_reports
from gold import nrs_bits

SAMPLE_RATE = 1.92e6

# A cell at 1400 per resource element in the samples gives estimates of magnitude 700, as in the
# generated cases
SERVING_AMPLITUDE = 700.0
SERVING_PHASE = 0.3
NEIGHBOUR_PHASE = 2.2

LEVELS_DB = (3, 6, 9, 12)
FREQUENCIES_HZ = (0, 20, 50, 100)

# Slots -4 to -1 are the end of the frame before, so that every subframe of the frame has both
# lag histories
FIRST_SLOT = -4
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


def frame_rsrp(codes, bins, cell):
    """RSRP of one frame for cell 0 (serving) or 1 (neighbour) of every pair, from the estimates of
    the model's descrambling and the model's rsrp_increment, with both earlier subframes complete
    in every subframe."""
    code_a, code_b = codes.cells[cell]
    bins_i, bins_q = bins
    estimate_i = (bins_i * code_a + bins_q * code_b) >> 1
    estimate_q = (bins_q * code_a - bins_i * code_b) >> 1

    # (slot parity, element, subframe, pair), each channel entry one subframe's estimates at every
    # subframe of the frame, so that one call forms all ten increments of every pair
    shape = (len(code_a), len(SLOTS) // 2, 2, 4)
    estimate_i = np.ascontiguousarray(estimate_i.reshape(shape).transpose(2, 3, 1, 0))
    estimate_q = np.ascontiguousarray(estimate_q.reshape(shape).transpose(2, 3, 1, 0))

    def subframes(first):
        last = first + SLOTS_PER_FRAME // 2
        return [(estimate_i[parity, element, first:last], estimate_q[parity, element, first:last])
                for parity in (EVEN_SLOT, ODD_SLOT) for element in range(4)]

    channel = [subframes(SUBFRAMES_BEFORE), None, subframes(SUBFRAMES_BEFORE - 2), subframes(SUBFRAMES_BEFORE - 1)]
    return rsrp_increment(channel, 0, 0b11).sum(axis=0)


def frequency_scale(frequency_hz):
    """Steady-state scale of a cell's own part at a residual frequency, over the slot distances
    0.5, 1, 1.5 and 2 ms."""
    return sum(math.cos(2 * math.pi * frequency_hz * distance) for distance in (0.5e-3, 1e-3, 1.5e-3, 2e-3)) / 4


class PairSweep:
    """Frame RSRP of both cells of every pair, summed over four neighbour phases a quarter turn
    apart, which cancels the products of one cell's channel with the other's."""

    def __init__(self):
        started = time.time()
        self.pairs = same_vshift_pairs()
        self.codes = PairCodes(self.pairs)
        self.readout = {}
        for level in LEVELS_DB:
            for frequency in FREQUENCIES_HZ:
                serving = np.zeros(len(self.pairs), dtype=np.int64)
                neighbour = np.zeros(len(self.pairs), dtype=np.int64)
                for quarter in range(4):
                    bins = received_bins(self.codes, level, frequency, NEIGHBOUR_PHASE + quarter * np.pi / 2)
                    serving += frame_rsrp(self.codes, bins, 0)
                    neighbour += frame_rsrp(self.codes, bins, 1)
                self.readout[level, frequency] = (serving, neighbour)
        self.seconds = time.time() - started

    def error_db(self, level, frequency):
        """Neighbour over serving RSRP against the level set, in dB; -inf where the neighbour reads 0."""
        serving, neighbour = self.readout[level, frequency]
        error = np.full(len(self.pairs), -np.inf)
        reads = neighbour > 0
        error[reads] = 10 * np.log10(neighbour[reads] / serving[reads]) + level
        return error

    def pair_index(self, serving, neighbour):
        return int(np.flatnonzero((self.pairs[:, 0] == serving) & (self.pairs[:, 1] == neighbour))[0])

    def table(self):
        lines = ["RSRP of a neighbour on the serving cell's elements against the serving cell's, over one frame,",
                 "{:,} ordered PCI pairs of one vshift, serving cell at 1400 per element".format(len(self.pairs)),
                 "",
                 "level  frequency  more than  more than  reading  median  frequency",
                 "(dB)   (Hz)       3 dB off   6 dB off   0        (dB)    loss (dB)"]
        for level in LEVELS_DB:
            for frequency in FREQUENCIES_HZ:
                error = self.error_db(level, frequency)
                lines.append("%-7d%-11d%-11d%-11d%-9d%-8s%+.2f"
                             % (-level, frequency, np.sum(np.abs(error) > 3), np.sum(np.abs(error) > 6),
                                np.sum(np.isinf(error)), "%+.2f" % np.median(error),
                                10 * math.log10(frequency_scale(frequency))))
        lines += ["", "swept in %.1f s" % self.seconds]
        return "\n".join(lines)


SWEEP = None


def sweep():
    global SWEEP
    if SWEEP is None:
        SWEEP = PairSweep()
    return SWEEP


def engine_frame(serving_pci, neighbour_pci, bins_i, bins_q):
    """RSRP of one frame of both cells, from the bins of one pair through the model's descrambling
    and Engine._subframe_end, after two complete subframes of history."""
    config = Config()
    config.pci[0] = serving_pci
    config.pci[1] = neighbour_pci
    config.enable[0] = config.enable[1] = True
    engine = Engine(config)
    engine.active = 0b11
    for subframe in range(len(SLOTS) // 2):
        if subframe == SUBFRAMES_BEFORE:
            engine.rsrp = [0] * NUM_CELLS
        for parity in (0, 1):
            position = 2 * subframe + parity
            slot = int(SLOTS[position]) % SLOTS_PER_FRAME
            for cell, pci in enumerate((serving_pci, neighbour_pci)):
                for element, (symbol, _) in enumerate(resource_elements(pci % 6)):
                    estimate = descramble(int(bins_i[position, element]), int(bins_q[position, element]),
                                          nrs_bits(pci, slot, symbol), element)
                    engine.channel[cell][engine.subframe_pointer][parity * 4 + element] = estimate
        engine._subframe_end(True, 0)
    return engine.rsrp[0], engine.rsrp[1]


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
        # At 6 dB below the serving cell and up to 50 Hz apart, no pair may read 0, and at most
        # 1.5% of the pairs may read more than 3 dB off
        result = sweep()
        print("\n" + result.table())
        for frequency in (0, 20, 50):
            error = result.error_db(6, frequency)
            with self.subTest(frequency=frequency):
                self.assertEqual(int(np.sum(np.isinf(error))), 0)
                self.assertLessEqual(np.mean(np.abs(error) > 3), 0.015)

    # For this pair the 320 terms of a frame sum to -18 (lag 0 alone to -16). The neighbour, with
    # a quarter of the serving cell's power, reads 1 - 4 * 18 / 320 = 0.775 of its own and the
    # serving cell 1 - 18 / 1280 = 0.986, a ratio of about 5.1 (5.05 with the integer products).
    def test_pci_413_beside_197_within_3_db(self):
        result = sweep()
        serving, neighbour = result.readout[6, 0]
        index = result.pair_index(413, 197)
        ratio = serving[index] / neighbour[index] if neighbour[index] > 0 else math.inf
        print("\nPCI 413 serving, 197 at 6 dB below, 0 Hz: RSRP ratio %.2f" % ratio)
        self.assertLessEqual(abs(10 * math.log10(ratio / 4)), 3.0)


def shared_case_ratios():
    """RSRP of cell 0 over cell 1 in every report of one frame of the case rsrp_shared."""
    with open(os.path.join(support.CASES, "rsrp_shared", "reports.hex")) as handle:
        words = [int(line, 16) for line in handle]
    ratios = []
    for report in measurement_reports(words):
        rsrp = {cell: value for cell, slots, value in report if slots == SLOTS_PER_FRAME}
        if 0 in rsrp and 1 in rsrp:
            ratios.append(rsrp[0] / rsrp[1] if rsrp[1] > 0 else math.inf)
    return ratios


class RsrpSharedCaseTest(unittest.TestCase):
    def test_five_reports_without_a_zero(self):
        ratios = shared_case_ratios()
        print("\nrsrp_shared, RSRP ratio of each report of one frame: %s" % " ".join("%.2f" % r for r in ratios))
        self.assertEqual(len(ratios), 5)
        self.assertNotIn(math.inf, ratios)

    def test_every_report_within_3_db(self):
        ratios = shared_case_ratios()
        self.assertEqual(len(ratios), 5)
        for ratio in ratios:
            self.assertLessEqual(abs(10 * math.log10(ratio / 4)), 3.0)


if __name__ == "__main__":
    unittest.main()
