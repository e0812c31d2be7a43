#!/usr/bin/env python3
"""Reference model of the measurement and tracking engine, and the test case file formats.

The model is exact at the sample level for what the ports show: report words
in order, and every loop update with the abs of the first sample that uses it.
It rests on these assumptions, which the testbench must keep:

* The configuration and the NRS fill of every enabled cell finish before the
  first sample, so tracking starts with the first sample (abs 0, fpos 0, NCO
  phase 0, frequency word FREQ_INIT), a cell is filled exactly when it is
  enabled, and the configuration does not change afterwards.
* Every unit meets its deadlines: a wake is acted on before the next sample, a
  search result is written before the sample at the start of slot n+2 (old
  numbering), where writes resume, and no slot is lost to an overrun except
  behind a stall of the report stream (below).
* A wake never arrives while a loop update is pending.
* A new frequency word is in effect for the sample whose abs is A + 480, so
  that sample's phase still comes from the old word and the next one's from
  the new word.
* Search report words w2 and w3 depend on cycle timing and are written as 0.

Where the engine's rules leave a choice, the model takes the following one:
arming a search (tracking start or wake) empties the active set and clears the
timing sum, so every cell is newly active at the boundary after the search and
starts with an empty history; every report boundary restarts the count of
complete subframes; the eight Doppler terms of a lag are summed and the sum is
added with one saturation.

A stall (first, last) holds dsp_report_ready low from sample first to sample
last. A report of more than 17 words (the queue and the output register)
that starts inside a stall holds the measurement unit until the stall ends,
so every slot whose symbol-5 window is due up to sample last is skipped and
counted in OVERRUNS, and its subframe end is incomplete. A stall must start
with the queue empty, and its ends must lie well clear of the samples at spos
822 and 959, so that the cycles of the drain do not matter.

A wake that arrives while a search is armed or running is held. A second wake
before the search ends adds its count to the held one, and the sum is acted on
after the sample at which writes resume, before the next sample. The phase
takes the sum modulo 2^24 and the frame position the whole sum modulo 19200.

Run as a script, it checks case folders against their expected outputs:
``python3 model/mte_model.py tests/cases/workload``.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from engine import Config, Engine  # noqa: E402


def run(ring_writes, samples, wakes=(), stalls=()):
    """Run the engine on one case; returns the finished Engine."""
    engine = Engine(Config.from_ring_writes(ring_writes))
    return engine.run(samples, wakes, stalls)


def expected_loop_lines(engine):
    return ["%06x %06x %04x" % (update.apply_abs, update.freq_word, update.timing_adjust & 0xFFFF)
            for update in engine.loop_updates]


def case_counts(ring_writes, samples, wakes, stalls, report_words, loop_lines, overruns):
    counts = [len(ring_writes), len(samples), len(wakes), len(report_words), len(loop_lines)]
    if stalls:
        counts += [len(stalls), overruns]
    return counts


def write_case(folder, ring_writes, samples, wakes, engine, stalls=()):
    os.makedirs(folder, exist_ok=True)
    loop_lines = expected_loop_lines(engine)
    counts = case_counts(ring_writes, samples, wakes, stalls, engine.report_words, loop_lines, engine.overruns)
    files = {
        "counts.hex": ["%08x" % value for value in counts],
        "ring_writes.hex": ["%02x %02x" % pair for pair in ring_writes],
        "samples.hex": ["%08x" % word for word in samples],
        "wakes.hex": ["%06x %06x" % pair for pair in wakes],
        "reports.hex": ["%08x" % word for word in engine.report_words],
        "loop.hex": loop_lines,
    }
    if stalls:
        files["stalls.hex"] = ["%06x %06x" % pair for pair in stalls]
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def _read_lines(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [line.split() for line in handle if line.strip()]


def read_case(folder):
    counts = [int(fields[0], 16) for fields in _read_lines(folder, "counts.hex")]
    ring_writes = [(int(a, 16), int(d, 16)) for a, d in _read_lines(folder, "ring_writes.hex")]
    samples = [int(fields[0], 16) for fields in _read_lines(folder, "samples.hex")]
    wakes = [(int(i, 16), int(s, 16)) for i, s in _read_lines(folder, "wakes.hex")]
    reports = [int(fields[0], 16) for fields in _read_lines(folder, "reports.hex")]
    loop = [" ".join(fields) for fields in _read_lines(folder, "loop.hex")]
    return counts, ring_writes, samples, wakes, reports, loop


def read_stalls(folder, counts):
    """Stalls of a case whose counts.hex holds seven counts, else none."""
    if len(counts) != 7:
        return []
    return [(int(first, 16), int(last, 16)) for first, last in _read_lines(folder, "stalls.hex")]


def check_case(folder):
    """Rerun the model on a case folder; returns a list of mismatch messages."""
    counts, ring_writes, samples, wakes, reports, loop = read_case(folder)
    problems = []
    if len(counts) not in (5, 7):
        return ["counts.hex holds %d counts, not 5 or 7" % len(counts)]
    stalls = read_stalls(folder, counts)

    engine = run(ring_writes, samples, wakes, stalls)
    actual_counts = case_counts(ring_writes, samples, wakes, stalls, reports, loop, engine.overruns)
    if counts != actual_counts:
        problems.append("counts.hex %s but the files and the model give %s" % (counts, actual_counts))
    if engine.report_words != reports:
        if len(engine.report_words) != len(reports):
            problems.append("%d report words expected, model gives %d" % (len(reports), len(engine.report_words)))
        for position, (expected, modelled) in enumerate(zip(reports, engine.report_words)):
            if expected != modelled:
                problems.append("report word %d: file %08x, model %08x" % (position, expected, modelled))
                break
    if expected_loop_lines(engine) != loop:
        problems.append("loop updates differ: file %s, model %s" % (loop, expected_loop_lines(engine)))
    return problems


def main(folders):
    if not folders:
        print("usage: mte_model.py CASE_FOLDER ...")
        return 2
    failed = False
    for folder in folders:
        problems = check_case(folder)
        for problem in problems:
            print("%s: %s" % (folder, problem))
        print("%s: %s" % (folder, "FAIL" if problems else "pass"))
        failed = failed or bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
