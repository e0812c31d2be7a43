"""Bit-accurate arithmetic of the engine: saturation, rotator, transform."""

import math

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


def sat16(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def sat32s(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def sat32u(value):
    return max(0, min((1 << 32) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_iq(i_part, q_part):
    return ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)


def unpack_iq(word):
    return signed(word, 16), signed(word >> 16, 16)


# Rotator tables, 256 entries scaled by 32768/sqrt(2)
ROTATOR_SCALE = 23170
COS = [math.floor(ROTATOR_SCALE * math.cos(2 * math.pi * i / 256) + 0.5) for i in range(256)]
SIN = [math.floor(ROTATOR_SCALE * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(256)]

# Twiddles W^k = exp(-j*2*pi*k/128), k = 0..63
TWIDDLE_SCALE = 32767
W_I = [math.floor(TWIDDLE_SCALE * math.cos(2 * math.pi * k / 128) + 0.5) for k in range(64)]
W_Q = [math.floor(-TWIDDLE_SCALE * math.sin(2 * math.pi * k / 128) + 0.5) for k in range(64)]


class SaturationCounter:
    """Counts clamps per place, for case summaries."""

    def __init__(self):
        self.counts = {}

    def clamp16(self, place, value):
        clamped = sat16(value)
        if clamped != value:
            self.counts[place] = self.counts.get(place, 0) + 1
        return clamped

    def get(self, place):
        return self.counts.get(place, 0)


def rotate(i_part, q_part, phase, counter=None):
    """Rotate one sample by -2*pi*phase[23:16]/256."""
    index = (phase >> 16) & 0xFF
    cos_value = COS[index]
    sin_value = SIN[index]
    raw_i = (i_part * cos_value + q_part * sin_value + 16384) >> 15
    raw_q = (q_part * cos_value - i_part * sin_value + 16384) >> 15
    if counter is None:
        return sat16(raw_i), sat16(raw_q)
    return counter.clamp16("rotator", raw_i), counter.clamp16("rotator", raw_q)


def bitrev7(value):
    result = 0
    for bit in range(7):
        if value & (1 << bit):
            result |= 1 << (6 - bit)
    return result


def fft128(samples, counter=None):
    """Radix-2 decimation in time with a rounded halving in every stage.

    samples is a list of 128 (I, Q) pairs in time order; the result is the
    list of 128 bins in natural order, each (I, Q)."""
    clamp = sat16 if counter is None else (lambda value: counter.clamp16("transform", value))
    work_i = [0] * 128
    work_q = [0] * 128
    for position in range(128):
        work_i[position], work_q[position] = samples[bitrev7(position)]

    for stage in range(7):
        half = 1 << stage
        for index in range(128):
            if index & half:
                continue
            partner = index + half
            a_i, a_q = work_i[index], work_q[index]
            b_i, b_q = work_i[partner], work_q[partner]

            # Stage 0 has only W^0, so no multiply
            if stage == 0:
                t_i, t_q = b_i, b_q
            else:
                k = (index % half) << (6 - stage)
                t_i = (b_i * W_I[k] - b_q * W_Q[k] + 16384) >> 15
                t_q = (b_i * W_Q[k] + b_q * W_I[k] + 16384) >> 15

            work_i[index] = clamp((a_i + t_i + 1) >> 1)
            work_q[index] = clamp((a_q + t_q + 1) >> 1)
            work_i[partner] = clamp((a_i - t_i + 1) >> 1)
            work_q[partner] = clamp((a_q - t_q + 1) >> 1)

    return list(zip(work_i, work_q))


def subcarrier_bin(subcarrier):
    return (subcarrier + 122) % 128
