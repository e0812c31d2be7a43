#!/usr/bin/env python3
"""Stimulus and expected results for the measurement unit testbench.

The golden follows the measurement formulas of the specification directly,
and takes the NRS bits from a bit-serial Gold generator (3GPP TS 36.211,
sections 7.2 and 10.2.6), not from the jump-ahead masks of the RTL.
"""

import argparse
import math
import random
from pathlib import Path

OP_SLOT = 0
OP_SUBFRAME_END = 1
OP_REPORT = 2
OP_SEARCH = 3
OP_LOAD = 4
OP_FILL = 5
OP_WAIT_FILLED = 6
OP_NRS_CHECK = 7
OP_DROP = 8
OP_MODE = 9
OP_WAIT = 10
OP_EXPECT_FILLED = 11
OP_WAIT_IDLE = 12
OP_HOLD_SPACE = 13
OP_END = 15

EVENT_REPORT = 1
EVENT_LOOP = 2
EVENT_METRIC = 3
EVENT_METRIC_S2 = 4
EVENT_METRIC_DATA = 5

LAG_WORD_CASES = ("I < 0", "I > 0", "Q < 0", "Q > 0", "|I| > |Q|", "|Q| > |I|", "(m >> 1) > (M >> 3)",
                  "(m >> 1) <= (M >> 3)", "at -2^31", "at 2^31 - 1")
WORD1_CASES = ("negative R outweighed", "clamped", "clamped with lag part")

LEAKAGE_BINS = (6, 7, 8, 9, 118, 119, 120, 121)
CARRIER_BINS = tuple((k + 122) % 128 for k in range(12))


def gold_bits(c_init, first, count):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    total = 1600 + first + count
    while len(x1) < total + 31:
        n = len(x1) - 31
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(first, first + count)]


def nrs_byte(pci, slot):
    value = 0
    for symbol in (5, 6):
        c_init = 2 ** 10 * (7 * (slot + 1) + symbol + 1) * (2 * pci + 1) + 2 * pci + 1
        for b, bit in enumerate(gold_bits(c_init, 218, 4)):
            value |= bit << ((symbol - 5) * 4 + b)
    return value


def lag0_weight(history):
    return 4 - 2 * (history & 1) - ((history >> 1) & 1) - ((history >> 2) & 1)


def turned(amplitude, degrees):
    return round(amplitude * math.cos(math.radians(degrees))), round(amplitude * math.sin(math.radians(degrees)))


def sat16(value):
    return max(-32768, min(32767, value))


def sat32u(value):
    return min(value, 2 ** 32 - 1)


def sat32s(value):
    return max(-2 ** 31, min(2 ** 31 - 1, value))


def u32(value):
    return value & 0xFFFFFFFF


def split(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - 65536 if i >= 32768 else i), (q - 65536 if q >= 32768 else q)


def join(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


class Golden:
    def __init__(self):
        self.pci = [0] * 16
        self.nrs = {}
        self.bins = [[0] * 128 for _ in range(8)]
        self.state = [[0, 0, (0, 0), (0, 0), (0, 0)] for _ in range(16)]
        self.chan = [[[(0, 0)] * 8 for _ in range(4)] for _ in range(16)]
        self.hist = [0] * 16
        self.sf_ptr = 0
        self.count = 0
        self.ct = 0
        self.events = []
        self.histories = [0] * 8
        self.increments = {-1: 0, 0: 0, 1: 0}
        self.saturations = {-1: 0, 1: 0}
        self.lag_words = dict.fromkeys(LAG_WORD_CASES, 0)
        self.word1_cases = dict.fromkeys(WORD1_CASES, 0)
        self.data_flags = []

    def bits(self, cell, slot):
        key = (self.pci[cell], slot)
        if key not in self.nrs:
            self.nrs[key] = nrs_byte(*key)
        return self.nrs[key]

    def elements(self, cell, b5, b6):
        v = self.pci[cell] % 6
        v3 = (v + 3) % 6
        return [(buffer, (k + 122) % 128) for buffer, k in ((b5, v), (b5, v + 6), (b6, v3), (b6, v3 + 6))]

    def estimates(self, cell, b5, b6, slot):
        v = self.pci[cell] % 6
        bits = self.bits(cell, slot)
        result = []
        for r, (buffer, index) in enumerate(self.elements(cell, b5, b6)):
            y_i, y_q = split(self.bins[buffer][index])
            a = 1 - 2 * ((bits >> (2 * r)) & 1)
            bq = 1 - 2 * ((bits >> (2 * r + 1)) & 1)
            result.append((sat16((y_i * a + y_q * bq) >> 1), sat16((y_q * a - y_i * bq) >> 1)))
        return result, v

    def slot(self, b5, b6, slot, active):
        rssi = 0
        for buffer in (b5, b6):
            for k in range(12):
                y_i, y_q = split(self.bins[buffer][(k + 122) % 128])
                rssi += (y_i * y_i + y_q * y_q) >> 6
        for cell in range(16):
            if not (active >> cell) & 1:
                continue
            h, v = self.estimates(cell, b5, b6, slot)
            self.state[cell][1] = sat32u(self.state[cell][1] + rssi)
            for r in range(4):
                self.chan[cell][self.sf_ptr][(slot % 2) * 4 + r] = h[r]
            if cell == 0:
                order = (0, 2, 1, 3) if v < 3 else (2, 0, 3, 1)
                for p, q in zip(order, order[1:]):
                    self.ct += h[q][1] * h[p][0] - h[q][0] * h[p][1]
        self.count = min(self.count + 1, 255)

    def subframe_end(self, complete, active):
        cf = 0
        for cell in range(16):
            if not ((active >> cell) & 1 and complete):
                continue

            # Lag 0 weighted by the quarters that the history leaves to it
            history = self.hist[cell]
            self.histories[history] += 1
            weight = lag0_weight(history)
            if weight > 0:
                lag0 = 0
                for r in range(4):
                    h_i, h_q = self.chan[cell][self.sf_ptr][4 + r]
                    g_i, g_q = self.chan[cell][self.sf_ptr][r]
                    lag0 += (h_i * g_i + h_q * g_q) >> 8
                increment = (weight * lag0) >> 2
                total = self.state[cell][0] + increment
                self.state[cell][0] = sat32s(total)
                self.increments[(increment > 0) - (increment < 0)] += 1
                if total != self.state[cell][0]:
                    self.saturations[1 if total > 0 else -1] += 1

            for lag in (1, 2, 3):
                if not (self.hist[cell] >> (lag - 1)) & 1:
                    continue
                r_i, r_q = self.state[cell][1 + lag]
                for e in range(8):
                    h_i, h_q = self.chan[cell][self.sf_ptr][e]
                    g_i, g_q = self.chan[cell][(self.sf_ptr - lag) % 4][e]
                    p_i = h_i * g_i + h_q * g_q
                    p_q = h_q * g_i - h_i * g_q
                    r_i = sat32s(r_i + (p_i >> 8))
                    r_q = sat32s(r_q + (p_q >> 8))
                    if cell == 0 and lag == 1:
                        cf += p_q
                self.state[cell][1 + lag] = (r_i, r_q)
        if complete and active & 1 and self.hist[0] & 1:
            e_f = sat16(cf >> 16)
            e_t = sat16(self.ct >> 16)
            self.events.append((EVENT_LOOP, ((e_f & 0xFFFF) << 16) | (e_t & 0xFFFF)))
        for cell in range(16):
            if (active >> cell) & 1:
                self.hist[cell] = ((self.hist[cell] << 1) | int(bool(complete))) & 7
        self.sf_ptr = (self.sf_ptr + 1) % 4
        self.ct = 0

    def report(self, active, mask, next_active):
        for cell in range(16):
            if (mask >> cell) & 1:
                rsrp, rssi, lag1, lag2, lag3 = self.state[cell]
                lag_part = (2 * self.magnitude(*lag1) + self.magnitude(*lag2) + self.magnitude(*lag3)) >> 3
                power = rsrp + lag_part
                assert power < 2 ** 32
                if power < 0:
                    self.word1_cases["clamped"] += 1
                    if lag_part > 0:
                        self.word1_cases["clamped with lag part"] += 1
                elif rsrp < 0:
                    self.word1_cases["negative R outweighed"] += 1
                words = [(0x1 << 28) | (cell << 24) | (self.pci[cell] << 8) | self.count, max(0, power), rssi]
                for r_i, r_q in (lag1, lag2, lag3):
                    words.append(((u32(r_q) >> 16) << 16) | (u32(r_i) >> 16))
                self.events += [(EVENT_REPORT, w) for w in words]
            self.state[cell] = [0, 0, (0, 0), (0, 0), (0, 0)]
            if (next_active >> cell) & 1 and not (active >> cell) & 1:
                self.hist[cell] = 0
        self.count = 0
        self.ct = 0

    def magnitude(self, r_i, r_q):
        large = max(abs(r_i), abs(r_q))
        small = min(abs(r_i), abs(r_q))
        cases = self.lag_words
        cases["I < 0"] += r_i < 0
        cases["I > 0"] += r_i > 0
        cases["Q < 0"] += r_q < 0
        cases["Q > 0"] += r_q > 0
        cases["|I| > |Q|"] += abs(r_i) > abs(r_q)
        cases["|Q| > |I|"] += abs(r_q) > abs(r_i)
        cases["(m >> 1) > (M >> 3)"] += (small >> 1) > (large >> 3)
        cases["(m >> 1) <= (M >> 3)"] += (small >> 1) <= (large >> 3)
        cases["at -2^31"] += -2 ** 31 in (r_i, r_q)
        cases["at 2^31 - 1"] += 2 ** 31 - 1 in (r_i, r_q)
        return max(large, large - (large >> 3) + (small >> 1))

    def energy(self, buffer, index):
        y_i, y_q = split(self.bins[buffer][index])
        return y_i * y_i + y_q * y_q

    def search(self, b5, b6, slot):
        h, _ = self.estimates(0, b5, b6, slot)
        s_i = sum(x[0] for x in h)
        s_q = sum(x[1] for x in h)
        square = s_i * s_i + s_q * s_q
        leakage = sum(self.energy(buffer, index) for buffer in (b5, b6) for index in LEAKAGE_BINS)
        free = sum(self.energy(buffer, index) for buffer in (b5, b6) for index in CARRIER_BINS)
        free -= sum(self.energy(buffer, index) for buffer, index in self.elements(0, b5, b6))
        data = int(free > 4 * leakage)
        self.data_flags.append(data)
        self.events.append((EVENT_METRIC, square - 16 * leakage))
        self.events.append((EVENT_METRIC_S2, square))
        self.events.append((EVENT_METRIC_DATA, data))


class Stimulus:
    def __init__(self, golden, rng):
        self.golden = golden
        self.rng = rng
        self.words = []
        self.edge_count = 0

    def op(self, code, *args):
        self.words.append(code << 28)
        self.words += [a & 0xFFFFFFFF for a in args]

    def fill(self, cell, pci):
        self.golden.pci[cell] = pci
        self.op(OP_FILL, (cell << 12) | pci)

    def load(self, buffer, style, overrides=None):
        rng = self.rng
        if style == "full":
            values = [join(rng.choice((-32768, 32767, -32767)), rng.choice((-32768, 32767, -32767)))
                      for _ in range(128)]
        elif style == "corner":
            values = [join(-32768, -32768)] * 128
        elif style == "noise":
            values = [join(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(128)]
        elif style == "zero":
            values = [0] * 128
        else:
            values = [rng.getrandbits(32) for _ in range(128)]
        for index, value in (overrides or {}).items():
            values[index] = value
        self.golden.bins[buffer] = values
        self.op(OP_LOAD, buffer, *values)

    def buffers(self):
        b5 = self.rng.randrange(8)
        b6 = self.rng.choice([b for b in range(8) if b != b5])
        return b5, b6

    def serving_elements(self, slot, estimate):
        """Bins on the serving cell's NRS elements that descramble to H = estimate on all four.

        Both parts of a bin stay within 16 bits while |HI| + |HQ| <= 32767.
        """
        golden = self.golden
        bits = golden.bits(0, slot)
        v = golden.pci[0] % 6
        v3 = (v + 3) % 6
        h_i, h_q = estimate
        overrides = ({}, {})
        for r, (symbol, k) in enumerate(((0, v), (0, v + 6), (1, v3), (1, v3 + 6))):
            a = 1 - 2 * ((bits >> (2 * r)) & 1)
            bq = 1 - 2 * ((bits >> (2 * r + 1)) & 1)
            overrides[symbol][(k + 122) % 128] = join(a * h_i - bq * h_q, bq * h_i + a * h_q)
        return overrides

    def slot(self, slot, active, style, estimate=None):
        b5, b6 = self.buffers()
        if estimate is not None:
            overrides = self.serving_elements(slot, estimate)
            self.load(b5, "random", overrides[0])
            self.load(b6, "random", overrides[1])
        else:
            self.load(b5, style)
            self.load(b6, style if self.rng.random() < 0.7 else "random")
        self.golden.slot(b5, b6, slot, active)
        self.op(OP_SLOT, (b5 << 16) | (b6 << 12) | slot, active)

    def subframe_end(self, complete, active):
        self.golden.subframe_end(complete, active)
        self.op(OP_SUBFRAME_END, int(complete), active)

    def report(self, active, mask, next_active):
        self.golden.report(active, mask, next_active)
        self.op(OP_REPORT, active, mask, next_active)

    def search_windows(self, slot, style):
        """Bins of the two windows for the search metric, as overrides of a quiet or random window."""
        rng = self.rng
        golden = self.golden
        if style in ("random", "full", "corner"):
            return style, ({}, {})
        base = "noise"
        overrides = ({}, {})
        elements = golden.elements(0, 0, 1)
        if style == "loaded":
            # data at the NRS's level on every carrier bin
            for symbol in (0, 1):
                for index in CARRIER_BINS:
                    overrides[symbol][index] = join(rng.randint(-9000, 9000), rng.randint(-9000, 9000))
        elif style == "quiet":
            # the serving cell's NRS over noise
            overrides = self.serving_elements(slot, (32767 * rng.choice((1, -1)), 0))
            for symbol, index in elements:
                i, q = split(overrides[symbol][index])
                overrides[symbol][index] = join(i // 4, q // 4)
        else:
            # one free element against one leakage bin, at F = 4 L and one above, each in
            # either window
            base = "zero"
            free_symbol = self.edge_count % 2
            leakage_symbol = (self.edge_count // 2) % 2
            self.edge_count += 1
            free = CARRIER_BINS[(golden.pci[0] + 1) % 6]
            assert (free_symbol, free) not in elements
            overrides[free_symbol][free] = join(200, 1 if style == "edge_above" else 0)
            overrides[leakage_symbol][LEAKAGE_BINS[rng.randrange(8)]] = join(0, -100)
        return base, overrides

    def search(self, slot, style):
        b5, b6 = self.buffers()
        base, overrides = self.search_windows(slot, style)
        self.load(b5, base, overrides[0])
        self.load(b6, base, overrides[1])
        self.golden.search(b5, b6, slot)
        self.op(OP_SEARCH, (b5 << 16) | (b6 << 12) | slot)


def build(seed, subframes):
    rng = random.Random(seed)
    golden = Golden()
    stim = Stimulus(golden, rng)
    all_cells = 0xFFFF

    # NRS fills, first one alone so that its time is measured
    # The serving cell starts with vshift below 3 and changes to 3 or more half way
    stim.op(OP_MODE, 0)
    stim.fill(0, 6 * rng.randrange(85) + rng.randrange(3))
    stim.op(OP_WAIT_FILLED, 0x0001)
    for cell in range(1, 16):
        stim.fill(cell, rng.randrange(512))
    stim.op(OP_WAIT_FILLED, all_cells)
    for cell in range(16):
        for slot in range(20):
            stim.op(OP_NRS_CHECK, cell, slot, golden.bits(cell, slot))

    # Restart and drop during a fill
    stim.fill(9, rng.randrange(512))
    stim.op(OP_WAIT, 7)
    stim.fill(9, rng.randrange(512))
    stim.op(OP_EXPECT_FILLED, all_cells & ~(1 << 9))
    stim.op(OP_WAIT_FILLED, all_cells)
    for slot in range(20):
        stim.op(OP_NRS_CHECK, 9, slot, golden.bits(9, slot))
    saved = golden.pci[4]
    stim.op(OP_FILL, (4 << 12) | rng.randrange(512))
    stim.op(OP_WAIT, 5)
    stim.op(OP_DROP, 4)
    stim.op(OP_WAIT, 1200)
    stim.op(OP_EXPECT_FILLED, all_cells & ~(1 << 4))
    stim.fill(4, saved)
    stim.op(OP_WAIT_FILLED, all_cells)

    # The cell state holds nothing defined until the first boundary
    stim.report(0, 0, all_cells)
    active = all_cells

    # Ideal ports first, to measure command lengths
    stim.op(OP_MODE, 1)
    stim.search(3, "random")
    slot = 4
    for _ in range(2):
        stim.slot(slot, active, "random")
        stim.slot(slot + 1, active, "random")
        stim.subframe_end(True, active)
        slot = (slot + 2) % 20
    stim.report(active, all_cells, all_cells)

    # Search windows with and without data, and the data flag at its threshold
    for style in ["loaded", "quiet"] + ["edge_equal", "edge_above"] * 4 + ["loaded", "quiet", "full", "corner"]:
        stim.search(rng.randrange(20), style)

    stim.op(OP_MODE, 2)
    complete_count = 0
    refill = None
    for frame in range(subframes):
        if frame == subframes // 2:
            stim.op(OP_WAIT_FILLED, all_cells)
            refill = None
            stim.op(OP_WAIT_IDLE)
            stim.fill(0, 6 * rng.randrange(85) + 3 + rng.randrange(3))
            stim.op(OP_WAIT_FILLED, all_cells)
            stim.report(active & ~1, active & ~1, all_cells)
            active = all_cells
            complete_count = 0
        styles = ["random", "random", "random", "full", "corner"]
        tracked = [rng.random() < 0.85, rng.random() < 0.85]
        for half in range(2):
            if tracked[half]:
                stim.slot(slot + half, active, rng.choice(styles))
                if refill is None and rng.random() < 0.15:
                    # A refill must not meet a command that still reads the cell
                    refill = rng.randrange(1, 16)
                    stim.op(OP_WAIT_IDLE)
                    stim.fill(refill, rng.randrange(512))
                    active &= ~(1 << refill)
        complete = tracked[0] and tracked[1]
        stim.subframe_end(complete, active)
        slot = (slot + 2) % 20
        if rng.random() < 0.2:
            stim.search(rng.randrange(20), rng.choice(styles + ["loaded", "quiet"]))
        if complete:
            complete_count += 1
        if complete_count >= rng.choice((2, 3, 5)):
            complete_count = 0
            stim.op(OP_WAIT_FILLED, all_cells)
            refill = None
            mask = active if rng.random() < 0.7 else active & rng.getrandbits(16)
            if rng.random() < 0.2:
                mask = 0
            next_active = all_cells if rng.random() < 0.8 else rng.getrandbits(16) | 1
            stim.report(active, mask, next_active)
            active = next_active
    stim.op(OP_WAIT_FILLED, all_cells)
    stim.report(active, all_cells, all_cells)

    def subframe(tracked, style="random", estimates=(None, None)):
        nonlocal slot
        for half in range(2):
            if tracked[half]:
                stim.slot(slot + half, active, style, estimates[half])
        stim.subframe_end(tracked[0] and tracked[1], active)
        slot = (slot + 2) % 20

    def incomplete():
        subframe(rng.choice(((False, False), (True, False), (False, True))))

    # Every history at a complete subframe end, so every weight of lag 0: three subframes whose
    # completeness gives the history, then a complete one
    active = all_cells
    for history in range(8):
        for bit in (2, 1, 0):
            if (history >> bit) & 1:
                subframe((True, True))
            else:
                incomplete()
        subframe((True, True))
    stim.report(active, all_cells, all_cells)

    # The serving cell's two slots of a subframe opposed, and its subframes turned 30 degrees
    # apart: lag 0 takes R below 0 while the lags grow. After three complete subframes the lag
    # part is below -R and word 1 is clamped to 0, after a fourth at weight 0 it is above.
    for complete_needed in (3, 4):
        for _ in range(3):
            incomplete()
        for n in range(complete_needed):
            even = turned(23000, 30 * n)
            subframe((True, True), estimates=(even, (-even[0], -even[1])))
        stim.report(active, all_cells, all_cells)

    # Full-scale slots until RSSI saturates
    for _ in range(4):
        subframe((True, True), "corner")
    stim.report(active, all_cells, all_cells)

    # Saturations from full-scale estimates on the serving cell, F = (32767, 0) or -F. A Doppler
    # pass adds 8 * (32767^2 >> 8) = 33,552,384 when its two subframes agree, so an accumulator
    # saturates from the 65th pass. Lag 0 adds w * 4,194,048 when the two slots agree.
    full = (32767, 0)
    minus = (-32767, 0)
    for _ in range(3):
        subframe((False, False))

    # Every other subframe complete, turned half a round each time, runs lag 2 alone at w = 3
    # and takes its I to -2^31. Pairs of complete subframes two apart, the second turned half a
    # round from the first, then run lags 1 and 3 alone at w = 3 and 2 and take their I to -2^31
    # too, while R saturates high. The lag part is then exactly 2^30, and one less if |-2^31|
    # were taken as 2^31 - 1.
    for k in range(68):
        turn = full if k % 2 == 0 else minus
        subframe((True, True), estimates=(turn, turn))
        subframe((False, False))
    for _ in range(68):
        subframe((True, True), estimates=(full, full))
        subframe((True, True), estimates=(minus, minus))
        subframe((False, False))
        subframe((False, False))
    stim.report(active, all_cells, all_cells)

    # The same pairs, the second a quarter round from the first and the odd slots opposed to
    # the even ones, saturate R low, lag 1 Q high and lag 3 Q low. A report shows a negative sum
    # as 0, so R climbs back with the slots alike until the lag part outweighs it. Word 1 then
    # comes out 75 million above what it would be without the saturation of R.
    quarter = (0, 32767)
    for opposed, count in ((True, 106), (False, 72)):
        for _ in range(count):
            for turn in (full, quarter):
                odd = (-turn[0], -turn[1]) if opposed else turn
                subframe((True, True), estimates=(turn, odd))
            subframe((False, False))
            subframe((False, False))
    stim.report(active, all_cells, all_cells)

    # Cell registers written while the report waits for queue room: the report keeps the PCI
    # of the fill that it measured
    for _ in range(2):
        subframe((True, True))
    stim.op(OP_HOLD_SPACE, 1)
    stim.report(active, all_cells, all_cells)
    stim.op(OP_WAIT, 40)
    saved = golden.pci[14]
    stim.fill(15, (golden.pci[15] + 1 + rng.randrange(510)) % 512)
    stim.op(OP_DROP, 14)
    stim.op(OP_WAIT, 1200)
    stim.op(OP_EXPECT_FILLED, all_cells & ~(1 << 14))
    stim.op(OP_HOLD_SPACE, 0)
    stim.op(OP_WAIT_IDLE)
    stim.fill(14, saved)
    stim.op(OP_WAIT_FILLED, all_cells)
    for _ in range(2):
        subframe((True, True))
    stim.report(active, all_cells, all_cells)
    stim.op(OP_END)

    # The stimulus must reach both data flags, every history, R increments and saturations of
    # both signs, and every case of the report's word 1
    assert set(golden.data_flags) == {0, 1}, "search windows without both data flags"
    missing = [f"{history:03b}" for history in range(8) if not golden.histories[history]]
    assert not missing, "no complete subframe end with history (h2 h1 h0) %s" % missing
    assert golden.increments[-1] and golden.increments[1], "R increments of one sign"
    assert golden.saturations[-1] and golden.saturations[1], "R saturated at one end only"
    missing = [case for case, count in golden.lag_words.items() if not count]
    assert not missing, "no reported lag word with %s" % missing
    missing = [case for case, count in golden.word1_cases.items() if not count]
    assert not missing, "no report word 1 %s" % missing
    return stim.words, golden.events, golden


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--subframes", type=int, default=40)
    args = parser.parse_args()

    words, events, golden = build(args.seed, args.subframes)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stim.hex").write_text("".join(f"{w:08x}\n" for w in words))
    (out / "expected.hex").write_text("".join(f"{kind:01x}{value & (2 ** 40 - 1):010x}\n" for kind, value in events))
    (out / "counts.hex").write_text(f"{len(words):08x}\n{len(events):08x}\n")
    kinds = [kind for kind, _ in events]
    flags = [value for kind, value in events if kind == EVENT_METRIC_DATA]
    print(f"{len(words)} stimulus words, {kinds.count(EVENT_REPORT)} report words, "
          f"{kinds.count(EVENT_LOOP)} loop updates, {kinds.count(EVENT_METRIC)} metrics "
          f"({sum(flags)} with data)")
    histories = golden.histories
    weights = [0] * 5
    for history in range(8):
        weights[lag0_weight(history)] += histories[history]
    print("Complete subframe ends by lag-0 weight: " + ", ".join(f"w={w} {weights[w]}" for w in range(5))
          + "; by history h2 h1 h0: " + ", ".join(f"{h:03b} {histories[h]}" for h in range(8)))
    print(f"R increments: {golden.increments[1]} positive, {golden.increments[-1]} negative, "
          f"{golden.increments[0]} zero; saturations: {golden.saturations[1]} high, {golden.saturations[-1]} low")
    print("Reported lag words: " + ", ".join(f"{case} {count}" for case, count in golden.lag_words.items()))
    print(f"Report word 1: {golden.word1_cases['negative R outweighed']} with R below 0 and the lag part above -R, "
          f"{golden.word1_cases['clamped']} clamped to 0 "
          f"({golden.word1_cases['clamped with lag part']} of them with a lag part)")


if __name__ == "__main__":
    main()
