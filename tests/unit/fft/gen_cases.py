#!/usr/bin/env python3
"""Write the transform unit test's jobs, ring images and expected bins."""

import argparse
import math
import pathlib
import random
import sys

import fft_golden

RING_WORDS = 512


def random_noise(generator, amplitude):
    return [fft_golden.pack(generator.randint(-amplitude, amplitude - 1),
                            generator.randint(-amplitude, amplitude - 1)) for _ in range(RING_WORDS)]


def tone(frequency, amplitude=32767, phase=0.0):
    words = []
    for n in range(RING_WORDS):
        angle = 2.0 * math.pi * frequency * n / fft_golden.POINTS + phase
        real = max(-32768, min(32767, math.floor(amplitude * math.cos(angle) + 0.5)))
        imaginary = max(-32768, min(32767, math.floor(amplitude * math.sin(angle) + 0.5)))
        words.append(fft_golden.pack(real, imaginary))
    return words


def clipped(generator):
    levels = (-32768, 32767)
    return [fft_golden.pack(generator.choice(levels), generator.choice(levels)) for _ in range(RING_WORDS)]


def constant(real, imaginary):
    return [fft_golden.pack(real, imaginary)] * RING_WORDS


def square(period):
    return [fft_golden.pack(32767 if (n // (period // 2)) % 2 == 0 else -32768, -32768) for n in range(RING_WORDS)]


def impulse(position):
    words = constant(0, 0)
    words[position] = fft_golden.pack(32767, -32768)
    return words


def build_jobs(generator):
    """Return a list of (name, ring image, start address)."""
    jobs = []
    for _ in range(6):
        jobs.append(("noise", random_noise(generator, 32768), generator.randrange(RING_WORDS)))
    for _ in range(3):
        jobs.append(("noise-small", random_noise(generator, 2048), generator.randrange(RING_WORDS)))
    for start in (511, 450, 385, 500):
        jobs.append(("noise-wrap", random_noise(generator, 32768), start))
    for frequency in (0, 3, 17, 64, 122, 127):
        jobs.append((f"tone-{frequency}", tone(frequency), generator.randrange(RING_WORDS)))
    jobs.append(("tone-offset", tone(5.37, phase=0.4), 400))
    jobs.append(("tone-45", tone(9, phase=math.pi / 4), 200))
    # Both components at full scale, as a clipped tone arrives, so stage outputs reach past 32767
    jobs.append(("tone-clipped", tone(3, amplitude=46341, phase=math.pi / 4), 100))
    jobs.append(("tone-clipped", tone(20.5, amplitude=46341), 470))
    for _ in range(3):
        jobs.append(("clipped", clipped(generator), generator.randrange(RING_WORDS)))
    jobs.append(("clipped-wrap", clipped(generator), 490))
    jobs.append(("dc-negative", constant(-32768, -32768), 77))
    jobs.append(("dc-positive", constant(32767, 32767), 300))
    jobs.append(("square", square(16), 0))
    jobs.append(("impulse", impulse(generator.randrange(RING_WORDS)), generator.randrange(RING_WORDS)))
    generator.shuffle(jobs)
    return jobs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    jobs = build_jobs(generator)
    arguments.directory.mkdir(parents=True, exist_ok=True)

    job_lines = []
    ring_lines = []
    expected_lines = []
    recent_buffers = []
    saturated_jobs = 0
    for number, (name, ring, start) in enumerate(jobs):
        # A buffer is reused only after three other transforms, so the bench can still be reading it
        buffer = generator.choice([b for b in range(8) if b not in recent_buffers])
        recent_buffers = (recent_buffers + [buffer])[-3:]
        gap = generator.choice((0, 0, 0, 1, 2, 5, 40))
        statistics = {}
        bins = fft_golden.transform(fft_golden.window(ring, start), statistics)
        if statistics["saturated"]:
            saturated_jobs += 1
        job_lines.append(f"{gap:02x}{buffer:01x}{start:03x}")
        ring_lines += [f"{word:08x}" for word in ring]
        expected_lines += [f"{word:08x}" for word in bins]
        print(f"job {number:2d} {name:12s} start {start:3d} buffer {buffer} gap {gap:2d} "
              f"saturated components {statistics['saturated']}")

    if saturated_jobs == 0:
        print("no job saturates, the overflow cases do not test anything", file=sys.stderr)
        return 1
    (arguments.directory / "count.hex").write_text(f"{len(jobs):08x}\n")
    (arguments.directory / "jobs.hex").write_text("\n".join(job_lines) + "\n")
    (arguments.directory / "ring.hex").write_text("\n".join(ring_lines) + "\n")
    (arguments.directory / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    print(f"{len(jobs)} jobs, {saturated_jobs} with saturation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
