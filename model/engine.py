"""Sample-level model of the engine core: time base, scheduler, measurement and loops."""

from dataclasses import dataclass, field

from dsp import SaturationCounter, fft128, rotate, sat32s, sat32u, signed, subcarrier_bin, unpack_iq
from gold import nrs_bits

NUM_CELLS = 16
FRAME_SAMPLES = 19200
SLOT_SAMPLES = 960
SLOTS_PER_FRAME = 20
ABS_MASK = (1 << 24) - 1
PHASE_MASK = (1 << 24) - 1
RING_MASK = 511

# Symbol windows inside a slot
SYMBOL5_START = 695
SYMBOL6_START = 832
SYMBOL5_LAST = SYMBOL5_START + 127
SYMBOL6_LAST = SYMBOL6_START + 127

# Search
SEARCH_FIRST_OFFSET = -32
SEARCH_OFFSETS = 64
SEARCH_ARM_SPOS = SYMBOL5_START + SEARCH_FIRST_OFFSET
SEARCH_LAST_SPOS = SYMBOL6_LAST + SEARCH_FIRST_OFFSET + SEARCH_OFFSETS - 1 - SLOT_SAMPLES

# Four bins on each side of the carrier, and the weights of their power in the search metric
# and in the data test
LEAKAGE_BINS = (6, 7, 8, 9, 118, 119, 120, 121)
LEAKAGE_WEIGHT = 16
DATA_WEIGHT = 4

LOOP_APPLY_DELAY = 480

# Report words that the queue and the output register hold while the DSP stalls
REPORT_HELD_WORDS = 17

# Register map
REG_LOOP_GAIN = 0x20
REG_COUPLING = 0x21
REG_REPORT = 0x22
REG_FREQ_INIT = 0x23
REG_CTRL = 0x26


@dataclass
class Config:
    pci: list = field(default_factory=lambda: [0] * NUM_CELLS)
    enable: list = field(default_factory=lambda: [False] * NUM_CELLS)
    kf: int = 6
    kt: int = 6
    kc: int = 12
    report_interval: int = 1
    freq_init: int = 0
    track_en: bool = False
    loop_en: bool = False
    report_en: bool = False

    @classmethod
    def from_ring_writes(cls, writes):
        config = cls()
        for address, data in writes:
            config.write(address, data)
        return config

    def write(self, address, data):
        if address < 2 * NUM_CELLS:
            cell = address >> 1
            if address & 1:
                self.pci[cell] = (self.pci[cell] & 0xFF) | ((data & 1) << 8)
                self.enable[cell] = bool(data & 0x80)
            else:
                self.pci[cell] = (self.pci[cell] & 0x100) | data
        elif address == REG_LOOP_GAIN:
            self.kf = data & 0xF
            self.kt = (data >> 4) & 0xF
        elif address == REG_COUPLING:
            self.kc = data & 0xF
        elif address == REG_REPORT:
            self.report_interval = data & 0xF
        elif REG_FREQ_INIT <= address < REG_FREQ_INIT + 3:
            shift = 8 * (address - REG_FREQ_INIT)
            self.freq_init = (self.freq_init & ~(0xFF << shift)) | (data << shift)
        elif address == REG_CTRL:
            self.track_en = bool(data & 1)
            self.loop_en = bool(data & 2)
            self.report_en = bool(data & 4)

    @property
    def enabled_mask(self):
        return sum(1 << cell for cell in range(NUM_CELLS) if self.enable[cell])


@dataclass
class LoopUpdate:
    apply_abs: int
    freq_word: int
    timing_adjust: int
    e_f: int
    e_t: int
    sample_index: int = -1
    timing_sum_q: int = 0
    timing_qi: list = field(default_factory=list)
    frequency_sum_q: int = 0
    frequency_qi: list = field(default_factory=list)


@dataclass
class SearchRecord:
    slot: int
    arm_abs: int
    metrics: list
    best_offset: int = 0
    best_metric: int = 0
    data: bool = False
    pause_index: int = -1
    resume_index: int = -1


def abs_at_or_after(value, reference):
    """Compare of unwrapped sample numbers, which holds however long ago the reference was set."""
    return value >= reference


def resource_elements(vshift):
    """(symbol, subcarrier) of NRS elements r = 0..3 for one cell."""
    shifted = (vshift + 3) % 6
    return [(5, vshift), (5, vshift + 6), (6, shifted), (6, shifted + 6)]


def descramble(y_i, y_q, bits, element):
    """Channel estimate of one NRS element, (HI, HQ)."""
    if element & 1:
        code_i, code_q = bits[2], bits[3]
    else:
        code_i, code_q = bits[0], bits[1]
    a = 1 - 2 * code_i
    b = 1 - 2 * code_q
    h_i = (y_i * a + y_q * b) >> 1
    h_q = (y_q * a - y_i * b) >> 1
    if not (-32768 <= h_i <= 32767 and -32768 <= h_q <= 32767):
        raise ValueError("channel estimate outside 16 bits, behaviour not defined")
    return h_i, h_q


def conj_product(h, g):
    """h * conj(g) at full precision."""
    return h[0] * g[0] + h[1] * g[1], h[1] * g[0] - h[0] * g[1]


def channel_estimates(symbol5_bins, symbol6_bins, pci, slot):
    """H of the four NRS elements of a cell in one slot."""
    bins = {5: symbol5_bins, 6: symbol6_bins}
    bits = {symbol: nrs_bits(pci, slot, symbol) for symbol in (5, 6)}
    estimates = []
    for element, (symbol, subcarrier) in enumerate(resource_elements(pci % 6)):
        y_i, y_q = bins[symbol][subcarrier_bin(subcarrier)]
        estimates.append(descramble(y_i, y_q, bits[symbol], element))
    return estimates


EVEN_SLOT = 0
ODD_SLOT = 1


def slot_pair_sum(later, earlier, later_slot, earlier_slot):
    """Sum over the four elements of Re(H_r(later) * conj(H_r(earlier))) >>> 8, for one slot of each
    of two subframes' channel estimates."""
    total = 0
    for element in range(4):
        total += conj_product(later[later_slot * 4 + element], earlier[earlier_slot * 4 + element])[0] >> 8
    return total


def missing_weight(history):
    """Quarters of a complete subframe's RSRP that its Doppler lags leave out: lag 1 counts two,
    lags 2 and 3 one each, and each counts only when its history bit is set."""
    return 4 - 2 * (history & 1) - ((history >> 1) & 1) - ((history >> 2) & 1)


def rsrp_increment(channel, pointer, history):
    """The RSRP accumulator's increment at a complete subframe's end: the real lag-0 sum of the
    subframe's own two slots, weighted by the quarters that the Doppler lags leave out, 0 with
    the full history."""
    weight = missing_weight(history)
    if weight == 0:
        return 0
    now = channel[pointer]
    return (weight * slot_pair_sum(now, now, ODD_SLOT, EVEN_SLOT)) >> 2


def magnitude(real, imag):
    """|z| to within -3.0% and +0.8%: the larger part M and the smaller m give
    max(M, M - (M >> 3) + (m >> 1))."""
    larger, smaller = max(abs(real), abs(imag)), min(abs(real), abs(imag))
    return max(larger, larger - (larger >> 3) + (smaller >> 1))


def rsrp_report(rsrp, doppler):
    """Report word 1: the RSRP accumulator plus (2 |lag 1| + |lag 2| + |lag 3|) >> 3 over the
    Doppler sums, 0 when below 0."""
    lags = sum(weight * magnitude(real, imag) for weight, (real, imag) in zip((2, 1, 1), doppler))
    return max(0, rsrp + (lags >> 3))


def bin_power(value):
    return value[0] * value[0] + value[1] * value[1]


def search_metric(symbol5_bins, symbol6_bins, pci, slot):
    """(A, B, data) of one window pair: |S|^2 of the serving cell, A less the weighted power in the
    bins beside the carrier, and whether the elements that the NRS leaves free outweigh that power."""
    estimates = channel_estimates(symbol5_bins, symbol6_bins, pci, slot)
    sum_i = sum(h[0] for h in estimates)
    sum_q = sum(h[1] for h in estimates)
    square_sum = sum_i * sum_i + sum_q * sum_q
    windows = (symbol5_bins, symbol6_bins)
    leakage = sum(bin_power(bins[index]) for bins in windows for index in LEAKAGE_BINS)
    carrier = sum(bin_power(bins[subcarrier_bin(subcarrier)]) for bins in windows for subcarrier in range(12))
    reference = sum(bin_power(windows[symbol - 5][subcarrier_bin(subcarrier)])
                    for symbol, subcarrier in resource_elements(pci % 6))
    data = carrier - reference > DATA_WEIGHT * leakage
    return square_sum, square_sum - LEAKAGE_WEIGHT * leakage, data


class Engine:
    def __init__(self, config, keep_timeline=False):
        self.config = config
        self.saturation = SaturationCounter()

        # Time base and NCO. abs_next and valid_from are kept unwrapped for the window checks,
        # and abs is reduced to 24 bits wherever it is seen.
        self.abs_next = 0
        self.fpos_next = 0
        self.phase = 0
        self.freq_word = config.freq_init
        self.valid_from = 0
        self.ring = [(0, 0)] * 512

        # Scheduler
        self.state = "idle"
        self.search = None
        self.symbol5_bins = None
        self.symbol5_slot = None
        self.even_slot_tracked = False
        self.complete_count = 0
        self.active = 0
        self.loop_pending = None
        self.held_sleep = None

        # Measurement
        self.rsrp = [0] * NUM_CELLS
        self.rssi = [0] * NUM_CELLS
        self.doppler = [[[0, 0] for _ in range(3)] for _ in range(NUM_CELLS)]
        self.history = [0] * NUM_CELLS
        self.channel = [[[(0, 0)] * 8 for _ in range(4)] for _ in range(NUM_CELLS)]
        self.subframe_pointer = 0
        self.timing_sum = [0, 0]
        self.timing_qi = []
        self.slot_count = 0

        # Report stream stalls, as (first, last) sample indices
        self.stalls = []
        self.blocked_until = -1
        self.overruns = 0

        # Outputs and trace
        self.report_words = []
        self.loop_updates = []
        self.searches = []
        self.tracked_slots = []
        self.report_boundaries = []
        self.clipped_inputs = 0
        self.pending_at_wake = False
        self.held_wakes = []
        self.sample_index = -1
        self.timeline = [] if keep_timeline else None

        if config.track_en:
            self._arm_search()

    # Samples and wakes

    def run(self, samples, wakes=(), stalls=()):
        self.stalls = list(stalls)
        wake_before = {index: count for index, count in wakes}
        for index, word in enumerate(samples):
            if index in wake_before:
                self.wake(wake_before[index])
            self.accept(index, word)
        return self

    def wake(self, sleep_count):
        # A wake during a search waits for its end, and a second one adds its count
        if self.state == "search":
            held = 0 if self.held_sleep is None else self.held_sleep
            self.held_sleep = held + sleep_count
            self.held_wakes.append((self.sample_index + 1, sleep_count))
            return
        self.pending_at_wake = self.pending_at_wake or self.loop_pending is not None
        self.phase = (self.phase + self.freq_word * sleep_count) & PHASE_MASK
        self.fpos_next = (self.fpos_next + sleep_count % FRAME_SAMPLES) % FRAME_SAMPLES
        self.valid_from = self.abs_next
        if self.config.track_en:
            self._arm_search()

    def accept(self, index, word):
        self.sample_index = index
        sample_abs = self.abs_next
        fpos = self.fpos_next
        write = True

        # Pause, renumber and resume around a search
        if self.state == "search" and self.search.best_offset is not None and self.search.pause_index >= 0:
            if fpos % SLOT_SAMPLES == 0:
                fpos = (fpos - self.search.best_offset) % FRAME_SAMPLES
                sample_abs = self.valid_from
                self.search.resume_index = index
                self._end_search()
            else:
                write = False

        # Loop update takes effect with this sample
        if self.loop_pending is not None and (sample_abs & ABS_MASK) == self.loop_pending.apply_abs:
            self.freq_word = self.loop_pending.freq_word
            self.loop_pending.sample_index = index
            self.loop_updates.append(self.loop_pending)
            self.loop_pending = None

        # NCO and rotator
        phase = self.phase
        self.phase = (phase + self.freq_word) & PHASE_MASK
        i_part, q_part = unpack_iq(word)
        if i_part in (-32768, 32767) or q_part in (-32768, 32767):
            self.clipped_inputs += 1
        rotated = rotate(i_part, q_part, phase, self.saturation)

        self.abs_next = sample_abs + 1
        self.fpos_next = (fpos + 1) % FRAME_SAMPLES
        if self.timeline is not None:
            self.timeline.append((sample_abs & ABS_MASK, fpos, phase, write))

        if write:
            self.ring[sample_abs & RING_MASK] = rotated
            slot, spos = divmod(fpos, SLOT_SAMPLES)
            if self.state == "track":
                self._track_event(sample_abs, slot, spos)
            elif self.state == "search":
                self._search_event(index, sample_abs, slot, spos)

        # A held wake is acted on after the sample at which writes resume
        if self.held_sleep is not None and self.state != "search":
            sleep_count = self.held_sleep
            self.held_sleep = None
            self.wake(sleep_count)

    # Scheduler

    def _arm_search(self):
        self.state = "search"
        self.search = SearchRecord(slot=-1, arm_abs=-1, metrics=[], best_offset=None)
        self.active = 0
        self.timing_sum = [0, 0]
        self.timing_qi = []
        self.symbol5_slot = None
        self.even_slot_tracked = False

    def _window(self, start_address):
        return [self.ring[(start_address + n) & RING_MASK] for n in range(128)]

    def _transform(self, start_address):
        return fft128(self._window(start_address), self.saturation)

    def _track_event(self, sample_abs, slot, spos):
        self.active &= self.config.enabled_mask
        if spos == SYMBOL5_LAST:
            start = sample_abs - 127
            self.symbol5_slot = None
            if abs_at_or_after(start, self.valid_from):
                if self.sample_index <= self.blocked_until:
                    self.overruns += 1
                else:
                    self.symbol5_bins = self._transform(start)
                    self.symbol5_slot = slot
        elif spos == SYMBOL6_LAST:
            tracked = self.symbol5_slot == slot
            self.symbol5_slot = None
            if tracked:
                symbol6_bins = self._transform(sample_abs - 127)
                self._measure_slot(self.symbol5_bins, symbol6_bins, slot)
                self.tracked_slots.append((self.sample_index, slot))
            if slot % 2 == 0:
                self.even_slot_tracked = tracked
                return
            complete = self.even_slot_tracked and tracked
            self.even_slot_tracked = False
            self._subframe_end(complete, sample_abs)
            if complete:
                self.complete_count += 1
                if self.complete_count >= self.config.report_interval + 1:
                    mask = self.active if self.config.report_en else 0
                    self._report_boundary(mask, self.config.enabled_mask)

    def _search_event(self, index, sample_abs, slot, spos):
        search = self.search
        if search.slot < 0:
            if spos == SEARCH_ARM_SPOS and abs_at_or_after(sample_abs, self.valid_from) and self.config.enable[0]:
                search.slot = slot
                search.arm_abs = sample_abs
            return
        if search.pause_index < 0 and slot == (search.slot + 1) % SLOTS_PER_FRAME and spos == SEARCH_LAST_SPOS:
            search.pause_index = index + 1
            self._run_search()

    def _run_search(self):
        search = self.search
        best_square = None
        best_leakage = None
        for offset in range(SEARCH_FIRST_OFFSET, SEARCH_FIRST_OFFSET + SEARCH_OFFSETS):
            start5 = search.arm_abs + SYMBOL5_START - SEARCH_ARM_SPOS + offset
            start6 = search.arm_abs + SYMBOL6_START - SEARCH_ARM_SPOS + offset
            square_sum, leakage_metric, data = search_metric(self._transform(start5), self._transform(start6),
                                                             self.config.pci[0], search.slot)
            search.metrics.append((offset, square_sum, leakage_metric, data))
            if best_square is None or square_sum > best_square[1]:
                best_square = (offset, square_sum, data)
            if best_leakage is None or leakage_metric > best_leakage[1]:
                best_leakage = (offset, leakage_metric)

        # The data test at the peak of |S|^2 picks the peak of |S|^2 - 16 L for a loaded carrier
        search.data = best_square[2]
        search.best_offset, search.best_metric = best_leakage if search.data else best_square[:2]
        self.searches.append(search)
        self.report_words.append((0x2 << 28) | ((search.best_offset & 0xFF) << 16) | (SEARCH_OFFSETS << 8)
                                 | search.slot)
        self.report_words.append((search.best_metric >> 4) & 0xFFFFFFFF if search.best_metric > 0 else 0)
        self.report_words.append(0)
        self.report_words.append(0)

    def _end_search(self):
        self._report_boundary(0, self.config.enabled_mask)
        self.state = "track"
        self.symbol5_slot = None
        self.even_slot_tracked = False

    # Measurement

    def _estimates(self, cell, symbol5_bins, symbol6_bins, slot):
        return channel_estimates(symbol5_bins, symbol6_bins, self.config.pci[cell], slot)

    def _measure_slot(self, symbol5_bins, symbol6_bins, slot):
        rssi_increment = 0
        for bins in (symbol5_bins, symbol6_bins):
            for subcarrier in range(12):
                y_i, y_q = bins[subcarrier_bin(subcarrier)]
                rssi_increment += (y_i * y_i + y_q * y_q) >> 6
        self.slot_count = min(255, self.slot_count + 1)

        for cell in range(NUM_CELLS):
            if not (self.active >> cell) & 1:
                continue
            estimates = self._estimates(cell, symbol5_bins, symbol6_bins, slot)
            self.rssi[cell] = sat32u(self.rssi[cell] + rssi_increment)
            for element, estimate in enumerate(estimates):
                self.channel[cell][self.subframe_pointer][(slot & 1) * 4 + element] = estimate

            # Serving cell timing discriminator over subcarrier neighbours
            if cell == 0:
                order = (0, 2, 1, 3) if self.config.pci[0] % 6 < 3 else (2, 0, 3, 1)
                for first, second in zip(order, order[1:]):
                    real, imag = conj_product(estimates[second], estimates[first])
                    self.timing_sum[0] += real
                    self.timing_sum[1] += imag
                    self.timing_qi.append(estimates[second][1] * estimates[first][0])

    def _subframe_end(self, complete, sample_abs):
        loop_inputs = None
        pointer = self.subframe_pointer
        for cell in range(NUM_CELLS):
            if not (self.active >> cell) & 1:
                continue
            if complete:
                for lag in (1, 2, 3):
                    if not (self.history[cell] >> (lag - 1)) & 1:
                        continue
                    past = (pointer - lag) % 4
                    sum_i = 0
                    sum_q = 0
                    for element in range(8):
                        product = conj_product(self.channel[cell][pointer][element], self.channel[cell][past][element])
                        sum_i += product[0] >> 8
                        sum_q += product[1] >> 8
                    # the eight terms are summed first and the sum is added with one saturation
                    accumulator = self.doppler[cell][lag - 1]
                    accumulator[0] = sat32s(accumulator[0] + sum_i)
                    accumulator[1] = sat32s(accumulator[1] + sum_q)

                self.rsrp[cell] = sat32s(self.rsrp[cell] + rsrp_increment(self.channel[cell], pointer,
                                                                          self.history[cell]))
                if cell == 0 and self.history[0] & 1:
                    frequency_sum_q = 0
                    frequency_qi = []
                    for element in range(8):
                        current = self.channel[0][pointer][element]
                        previous = self.channel[0][(pointer - 1) % 4][element]
                        frequency_sum_q += conj_product(current, previous)[1]
                        frequency_qi.append(current[1] * previous[0])
                    loop_inputs = (self.saturation.clamp16("e_f", frequency_sum_q >> 16),
                                   self.saturation.clamp16("e_t", self.timing_sum[1] >> 16))
            self.history[cell] = ((self.history[cell] << 1) | int(complete)) & 7
        self.subframe_pointer = (pointer + 1) % 4
        timing_sum_q, timing_qi = self.timing_sum[1], self.timing_qi
        self.timing_sum = [0, 0]
        self.timing_qi = []

        if loop_inputs is not None and self.config.loop_en:
            self._loop_update(loop_inputs[0], loop_inputs[1], sample_abs)
            self.loop_pending.timing_sum_q = timing_sum_q
            self.loop_pending.timing_qi = timing_qi
            self.loop_pending.frequency_sum_q = frequency_sum_q
            self.loop_pending.frequency_qi = frequency_qi

    def _report_boundary(self, report_mask, next_active):
        self.report_boundaries.append((self.sample_index, report_mask))
        words_before = len(self.report_words)
        for cell in range(NUM_CELLS):
            if not (report_mask >> cell) & 1:
                continue
            pci = self.config.pci[cell]
            words = [(0x1 << 28) | (cell << 24) | (pci << 8) | self.slot_count,
                     rsrp_report(self.rsrp[cell], self.doppler[cell]),
                     self.rssi[cell]]
            for lag in range(3):
                real, imag = self.doppler[cell][lag]
                words.append((((imag >> 16) & 0xFFFF) << 16) | ((real >> 16) & 0xFFFF))
            self.report_words.extend(words)

        # A report that does not fit while the DSP stalls holds the measurement unit until the stall ends
        if len(self.report_words) - words_before > REPORT_HELD_WORDS:
            for first, last in self.stalls:
                if first <= self.sample_index <= last:
                    self.blocked_until = max(self.blocked_until, last)

        for cell in range(NUM_CELLS):
            self.rsrp[cell] = 0
            self.rssi[cell] = 0
            self.doppler[cell] = [[0, 0] for _ in range(3)]
            if (next_active >> cell) & 1 and not (self.active >> cell) & 1:
                self.history[cell] = 0
        self.slot_count = 0
        self.complete_count = 0
        self.active = next_active

    # Loops

    def _loop_update(self, e_f, e_t, sample_abs):
        if self.loop_pending is not None:
            raise NotImplementedError("a loop update while another is pending is outside the model")
        config = self.config
        freq_word = (self.freq_word + (e_f >> config.kf)) & PHASE_MASK
        difference = signed(freq_word - config.freq_init, 24)
        timing_adjust = self.saturation.clamp16("timing_adjust", (e_t >> config.kt) + (difference >> config.kc))
        self.loop_pending = LoopUpdate((sample_abs + LOOP_APPLY_DELAY) & ABS_MASK, freq_word, timing_adjust, e_f, e_t)
