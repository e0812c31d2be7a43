#!/usr/bin/env python3
"""Stimulus and expected results for the measurement unit testbench.

The golden follows the measurement formulas of the specification directly,
and takes the NRS bits from a bit-serial Gold generator (3GPP TS 36.211,
sections 7.2 and 10.2.6), not from the jump-ahead masks of the RTL.
"""

import argparse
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
        self.rsrp_increments = []
        self.rsrp_histories = {}
        self.rsrp_saturations = set()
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

            # RSRP slot pairs up to 2 ms apart, as (subframes back, slot here, slot there) with the
            # even slot 0. With one earlier subframe alone its 1.5 ms pair is left out, so that
            # 16 products are averaged.
            back1 = bool(self.hist[cell] & 1)
            back2 = bool(self.hist[cell] & 2)
            pairs = [(0, 1, 0)]
            shift = 0
            if back1 and back2:
                pairs += [(1, 0, 1), (1, 1, 1), (1, 0, 0), (1, 1, 0), (2, 0, 1), (2, 1, 1), (2, 0, 0)]
                shift = 3
            elif back1:
                pairs += [(1, 0, 1), (1, 1, 1), (1, 0, 0)]
                shift = 2
            elif back2:
                pairs += [(2, 0, 1), (2, 1, 1), (2, 0, 0)]
                shift = 2
            products = 0
            for back, now_slot, then_slot in pairs:
                for r in range(4):
                    h_i, h_q = self.chan[cell][self.sf_ptr][now_slot * 4 + r]
                    g_i, g_q = self.chan[cell][(self.sf_ptr - back) % 4][then_slot * 4 + r]
                    products += (h_i * g_i + h_q * g_q) >> 8
            rsrp = products >> shift
            total = self.state[cell][0] + rsrp
            self.state[cell][0] = sat32s(total)
            self.rsrp_increments.append(rsrp)
            history = (back1, back2)
            self.rsrp_histories[history] = self.rsrp_histories.get(history, 0) + 1
            if total != self.state[cell][0]:
                self.rsrp_saturations.add(1 if total > 0 else -1)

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
                words = [(0x1 << 28) | (cell << 24) | (self.pci[cell] << 8) | self.count, max(0, rsrp), rssi]
                for r_i, r_q in (lag1, lag2, lag3):
                    words.append(((u32(r_q) >> 16) << 16) | (u32(r_i) >> 16))
                self.events += [(EVENT_REPORT, w) for w in words]
            self.state[cell] = [0, 0, (0, 0), (0, 0), (0, 0)]
            if (next_active >> cell) & 1 and not (active >> cell) & 1:
                self.hist[cell] = 0
        self.count = 0
        self.ct = 0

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
        self.turning_slots = 0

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

    def serving_elements(self, slot, signs):
        """Full-scale bins on the serving cell's NRS elements that descramble to H = (32767 * sign, 0)."""
        golden = self.golden
        bits = golden.bits(0, slot)
        v = golden.pci[0] % 6
        v3 = (v + 3) % 6
        overrides = ({}, {})
        for r, (symbol, k) in enumerate(((0, v), (0, v + 6), (1, v3), (1, v3 + 6))):
            a = 1 - 2 * ((bits >> (2 * r)) & 1)
            bq = 1 - 2 * ((bits >> (2 * r + 1)) & 1)
            overrides[symbol][(k + 122) % 128] = join(32767 * a * signs[r], 32767 * bq * signs[r])
        return overrides

    def slot(self, slot, active, style):
        b5, b6 = self.buffers()
        if style in ("coherent", "turning"):
            # turning turns the estimates round every three slots. Of the four slot pairs 0.5 to
            # 2 ms apart that end in a slot, 4/3 more are opposed than agree on average, so a
            # subframe adds about -2^24 / 3, a third of what a coherent one adds.
            sign = 1
            if style == "turning":
                sign = -1 if (self.turning_slots // 3) % 2 else 1
                self.turning_slots += 1
            signs = (sign, sign, sign, sign)
            overrides = self.serving_elements(slot, signs)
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
            overrides = self.serving_elements(slot, (rng.choice((1, -1)),) * 4)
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

    # Full-scale slots until RSSI saturates, then serving-cell estimates that agree until its
    # RSRP saturates high, and that turn round as described in Stimulus.slot until it saturates
    # low. Each subframe adds at most 4 * 2^30 / 256 = 2^24, so saturation takes more than 128
    # subframes, and the turning ones take about 390. A report shows a negative RSRP as 0, so
    # the low end is climbed out of before the report: from -2^31 the value comes out 63 million
    # above what it would be without saturation.
    active = all_cells
    for phases in ((("corner", 4),), (("coherent", 132),), (("turning", 400), ("coherent", 140))):
        for style, subframes_needed in phases:
            for _ in range(subframes_needed):
                stim.slot(slot, active, style)
                stim.slot(slot + 1, active, style)
                stim.subframe_end(True, active)
                slot = (slot + 2) % 20
        stim.report(active, all_cells, all_cells)

    # Cell registers written while the report waits for queue room: the report keeps the PCI
    # of the fill that it measured
    for _ in range(2):
        stim.slot(slot, active, "random")
        stim.slot(slot + 1, active, "random")
        stim.subframe_end(True, active)
        slot = (slot + 2) % 20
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
        stim.slot(slot, active, "random")
        stim.slot(slot + 1, active, "random")
        stim.subframe_end(True, active)
        slot = (slot + 2) % 20
    stim.report(active, all_cells, all_cells)
    stim.op(OP_END)

    # The stimulus must reach both data flags and RSRP increments of both signs
    assert set(golden.data_flags) == {0, 1}, "search windows without both data flags"
    assert min(golden.rsrp_increments) < 0 < max(golden.rsrp_increments), "RSRP increments of one sign"
    assert golden.rsrp_saturations == {-1, 1}, "RSRP saturated only at %s" % sorted(golden.rsrp_saturations)

    # RSRP must be formed with every history: no lag, lag 1 alone, lag 2 alone after an
    # incomplete subframe between two complete ones, and both lags
    missing = {(False, False), (True, False), (False, True), (True, True)} - set(golden.rsrp_histories)
    assert not missing, "no complete subframe end with lag histories (lag 1, lag 2) %s" % sorted(missing)
    return stim.words, golden.events, golden.rsrp_histories


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--subframes", type=int, default=40)
    args = parser.parse_args()

    words, events, histories = build(args.seed, args.subframes)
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
    print(f"RSRP at complete subframe ends: {histories[(False, False)]} without lag history, "
          f"{histories[(True, False)]} with lag 1 alone, {histories[(False, True)]} with lag 2 alone, "
          f"{histories[(True, True)]} with both")


if __name__ == "__main__":
    main()
