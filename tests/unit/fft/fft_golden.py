"""Bit-exact model of the 128-point transform: radix-2 decimation in time with halving per stage."""

import math

POINTS = 128
STAGES = 7


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev7(value):
    return int(f"{value:07b}"[::-1], 2)


def twiddle(index):
    angle = 2.0 * math.pi * index / POINTS
    real = math.floor(32767 * math.cos(angle) + 0.5)
    imaginary = math.floor(-32767 * math.sin(angle) + 0.5)
    return real, imaginary


def unpack(word):
    real = word & 0xFFFF
    imaginary = (word >> 16) & 0xFFFF
    if real >= 0x8000:
        real -= 0x10000
    if imaginary >= 0x8000:
        imaginary -= 0x10000
    return real, imaginary


def pack(real, imaginary):
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


def transform(samples, statistics=None):
    """Take 128 packed {Q, I} words and return the 128 packed bins in natural order.

    When a dict is given as statistics, the number of saturated components is added under "saturated".
    """
    values = [unpack(samples[bitrev7(i)]) for i in range(POINTS)]
    saturated = 0
    for stage in range(STAGES):
        half = 1 << stage
        for i in range(POINTS):
            if i & half:
                continue
            top_i, top_q = values[i]
            bottom_i, bottom_q = values[i + half]
            if stage == 0:
                term_i, term_q = bottom_i, bottom_q
            else:
                k = (i % half) << (6 - stage)
                w_i, w_q = twiddle(k)
                term_i = (bottom_i * w_i - bottom_q * w_q + 16384) >> 15
                term_q = (bottom_i * w_q + bottom_q * w_i + 16384) >> 15
            results = []
            for total in (top_i + term_i + 1, top_q + term_q + 1, top_i - term_i + 1, top_q - term_q + 1):
                halved = total >> 1
                if sat16(halved) != halved:
                    saturated += 1
                results.append(sat16(halved))
            values[i] = (results[0], results[1])
            values[i + half] = (results[2], results[3])
    if statistics is not None:
        statistics["saturated"] = statistics.get("saturated", 0) + saturated
    return [pack(real, imaginary) for real, imaginary in values]


def window(ring, start):
    return [ring[(start + n) % 512] for n in range(POINTS)]
