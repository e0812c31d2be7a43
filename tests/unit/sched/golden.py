#!/usr/bin/env python3
"""Loop filter reference for the scheduler unit test.

Writes the error pairs that the measurement stand-in returns (one "EEEE TTTT" line per
loop_valid) and the expected port values after each update ("FFFFFF TTTT": frequency word and
timing adjust), starting from a tracking start that loads FREQ_INIT.
"""

import argparse
import random


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def loop_update(word, error_freq, error_time, kf, kt, kc, freq_init):
    step = signed(error_freq, 16) >> kf
    word_new = (word + step) % (1 << 24)
    diff = signed(word_new - freq_init, 24)
    adjust = saturate16((signed(error_time, 16) >> kt) + (diff >> kc))
    return word_new, adjust & 0xFFFF


def error_pairs(count, seed):
    # saturation both ways first, then ordinary values
    pairs = [(0x7FFF, 0x7FFF), (0x7FFF, 0x4000), (0x7FFF, 0x7FFF), (0x7FFF, 0x7FFF)]
    pairs += [(0x8000, 0x8000)] * 8
    generator = random.Random(seed)
    while len(pairs) < count:
        pairs.append((generator.randrange(1 << 16), generator.randrange(1 << 16)))
    return pairs[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kf", type=int, required=True)
    parser.add_argument("--kt", type=int, required=True)
    parser.add_argument("--kc", type=int, required=True)
    parser.add_argument("--freq-init", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--count", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--errors", required=True)
    parser.add_argument("--expect", required=True)
    args = parser.parse_args()

    word = args.freq_init
    with open(args.errors, "w") as errors, open(args.expect, "w") as expect:
        for error_freq, error_time in error_pairs(args.count, args.seed):
            word, adjust = loop_update(word, error_freq, error_time,
                                       args.kf, args.kt, args.kc, args.freq_init)
            errors.write(f"{error_freq:04x} {error_time:04x}\n")
            expect.write(f"{word:06x} {adjust:04x}\n")


if __name__ == "__main__":
    main()
