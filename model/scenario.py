"""NB-IoT-like downlink at 1.92 Msps for the test cases."""

import math
import random
from dataclasses import dataclass, field

import numpy as np

from dsp import SAMPLE_MAX, SAMPLE_MIN, pack_iq
from engine import FRAME_SAMPLES, SLOT_SAMPLES, resource_elements
from gold import nrs_bits

SAMPLE_RATE = 1.92e6
SYMBOL_SAMPLES = 128
SUBCARRIERS = 12
CYCLIC_PREFIX = [10, 9, 9, 9, 9, 9, 9]


def _symbol_table():
    """Symbol number and position from the start of the useful part, for every slot position."""
    symbols = np.zeros(SLOT_SAMPLES, dtype=np.int64)
    positions = np.zeros(SLOT_SAMPLES, dtype=np.int64)
    start = 0
    for symbol, prefix in enumerate(CYCLIC_PREFIX):
        length = prefix + SYMBOL_SAMPLES
        symbols[start:start + length] = symbol
        positions[start:start + length] = np.arange(length) - prefix
        start += length
    assert start == SLOT_SAMPLES
    return symbols, positions


SYMBOL_OF_SPOS, POSITION_OF_SPOS = _symbol_table()

# Subcarrier k sits at frequency k - 6 subcarriers, which is bin (k + 122) mod 128
SUBCARRIER_FREQUENCY = np.arange(SUBCARRIERS) - 6
SUBCARRIER_WAVES = np.exp(2j * np.pi * np.outer(SUBCARRIER_FREQUENCY, np.arange(SYMBOL_SAMPLES)) / SYMBOL_SAMPLES)


@dataclass
class Cell:
    pci: int
    nrs_level_db: float
    data_level_db: float
    doppler_hz: float
    phase: float
    delay: int = 0


@dataclass
class Tone:
    first_index: int
    last_index: int
    frequency_hz: float
    amplitude: float


@dataclass
class Wake:
    before_index: int
    sleep_count: int
    true_sleep: int


@dataclass
class Scenario:
    name: str
    seed: int
    cells: list
    samples: int
    nrs_amplitude: float
    frame_offset: int
    cfo_hz: float
    noise_rms: float
    wakes: list = field(default_factory=list)
    tones: list = field(default_factory=list)
    gain_schedule: list = field(default_factory=list)
    forced_samples: dict = field(default_factory=dict)
    stalls: list = field(default_factory=list)

    def true_times(self):
        times = np.arange(self.samples, dtype=np.int64)
        for wake in self.wakes:
            times[wake.before_index:] += wake.true_sleep
        return times

    def _cell_signal(self, cell_number, cell, times):
        """Baseband of one cell, before the common frequency offset."""
        local = times - self.frame_offset - cell.delay
        frame = local // FRAME_SAMPLES
        fpos = local % FRAME_SAMPLES
        slot = fpos // SLOT_SAMPLES
        spos = fpos % SLOT_SAMPLES
        symbol = SYMBOL_OF_SPOS[spos]
        position = POSITION_OF_SPOS[spos] % SYMBOL_SAMPLES
        symbol_number = (frame * 20 + slot) * 7 + symbol

        nrs_amplitude = self.nrs_amplitude * 10 ** (cell.nrs_level_db / 20)
        data_amplitude = self.nrs_amplitude * 10 ** (cell.data_level_db / 20)
        elements = resource_elements(cell.pci % 6)
        numbers, inverse = np.unique(symbol_number, return_inverse=True)
        grid = np.zeros((len(numbers), SUBCARRIERS), dtype=complex)
        for row, number in enumerate(numbers):
            number = int(number)
            data = random.Random(f"{self.seed}-data-{cell_number}-{number}")
            for subcarrier in range(SUBCARRIERS):
                value = complex(1 - 2 * data.getrandbits(1), 1 - 2 * data.getrandbits(1)) / math.sqrt(2)
                grid[row, subcarrier] = data_amplitude * value
            symbol_in_slot = number % 7
            slot_in_frame = (number // 7) % 20
            if symbol_in_slot in (5, 6):
                bits = nrs_bits(cell.pci, slot_in_frame, symbol_in_slot)
                for element, (element_symbol, subcarrier) in enumerate(elements):
                    if element_symbol != symbol_in_slot:
                        continue
                    first = bits[2] if element & 1 else bits[0]
                    second = bits[3] if element & 1 else bits[1]
                    value = complex(1 - 2 * first, 1 - 2 * second) / math.sqrt(2)
                    grid[row, subcarrier] = nrs_amplitude * value

        signal = np.einsum("nk,kn->n", grid[inverse], SUBCARRIER_WAVES[:, position])
        rotation = cell.phase + 2 * np.pi * cell.doppler_hz * times / SAMPLE_RATE
        return signal * np.exp(1j * rotation)

    def waveform(self):
        """Complex samples before quantization, and the true times."""
        times = self.true_times()
        total = np.zeros(self.samples, dtype=complex)
        for number, cell in enumerate(self.cells):
            total += self._cell_signal(number, cell, times)
        total *= np.exp(2j * np.pi * self.cfo_hz * times / SAMPLE_RATE)

        for first, last, gain in self.gain_schedule:
            total[first:last + 1] *= gain
        for tone in self.tones:
            span = slice(tone.first_index, tone.last_index + 1)
            total[span] += tone.amplitude * np.exp(2j * np.pi * tone.frequency_hz * times[span] / SAMPLE_RATE)

        noise = random.Random(f"{self.seed}-noise")
        for index in range(self.samples):
            total[index] += complex(noise.gauss(0.0, self.noise_rms), noise.gauss(0.0, self.noise_rms))
        return total

    def sample_words(self):
        """16-bit rounded and clipped samples packed as {Q, I}."""
        total = self.waveform()
        words = []
        for index, value in enumerate(total):
            i_part = min(SAMPLE_MAX, max(SAMPLE_MIN, math.floor(value.real + 0.5)))
            q_part = min(SAMPLE_MAX, max(SAMPLE_MIN, math.floor(value.imag + 0.5)))
            if index in self.forced_samples:
                i_part, q_part = self.forced_samples[index]
            words.append(pack_iq(i_part, q_part))
        return words
