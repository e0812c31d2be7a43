#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases/ from fixed seeds."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from engine import (FRAME_SAMPLES, SEARCH_ARM_SPOS, SEARCH_FIRST_OFFSET, SEARCH_LAST_SPOS,  # noqa: E402
                    SLOT_SAMPLES, SYMBOL5_LAST, SYMBOL5_START, SYMBOL6_LAST, SYMBOL6_START, Config, Engine)
from mte_model import run, write_case  # noqa: E402
from scenario import Cell, Scenario, Tone, Wake  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

# Least relative lead of the search peak over the runner-up
MINIMUM_MARGIN = 0.005

# Samples between a stall's ends and the window ends or a search
STALL_MARGIN = 64


class CaseError(Exception):
    pass


def ring_writes(cells, settings):
    writes = []
    for number, cell in enumerate(cells):
        writes.append((2 * number, cell.pci & 0xFF))
        writes.append((2 * number + 1, 0x80 | (cell.pci >> 8)))
    writes.append((0x20, (settings["kt"] << 4) | settings["kf"]))
    writes.append((0x21, settings["kc"]))
    writes.append((0x22, settings["report_interval"]))
    for byte in range(3):
        writes.append((0x23 + byte, (settings["freq_init"] >> (8 * byte)) & 0xFF))
    writes.append((0x26, 0x7))
    return writes


def neighbours(seed, pcis, levels):
    chooser = random.Random(f"{seed}-neighbours")
    cells = []
    for pci, level in zip(pcis, levels):
        cells.append(Cell(pci=pci, nrs_level_db=level, data_level_db=level - 20,
                          doppler_hz=chooser.uniform(-60, 60), phase=chooser.uniform(0, 6.283),
                          delay=chooser.randrange(4)))
    return cells


def frequency_word(hertz):
    return round(hertz / 1.92e6 * (1 << 24)) & 0xFFFFFF


# Cases

def workload_case():
    seed = 1101
    serving = Cell(pci=301, nrs_level_db=0.0, data_level_db=-10.0, doppler_hz=12.0, phase=0.7)
    pcis = [19, 44, 96, 133, 178, 210, 256, 285, 340, 367, 412, 455, 488, 503, 62]
    levels = [-32, -6, -9, -34, -12, -14, -16, -18, -20, -36, -22, -27, -30, -32, -24]
    cells = [serving] + neighbours(seed, pcis, levels)

    # The first search finds +7. The wake lands the engine on spos 663 of slot 10,
    # and the DSP sleeps 4 samples longer than it says, so the second search finds -4.
    first_offset = 7
    wake_index = 6250
    engine_fpos = (wake_index - first_offset) % FRAME_SAMPLES
    target_fpos = 10 * SLOT_SAMPLES + 663
    sleep_count = 50 * FRAME_SAMPLES + (target_fpos - engine_fpos) % FRAME_SAMPLES
    scenario = Scenario(name="workload", seed=seed, cells=cells, samples=12500, nrs_amplitude=6200.0,
                        frame_offset=first_offset, cfo_hz=-430.0, noise_rms=40.0,
                        wakes=[Wake(wake_index, sleep_count, sleep_count + 4)])
    settings = dict(kf=6, kt=6, kc=12, report_interval=1, freq_init=frequency_word(-468.75))
    expect = dict(offsets=[7, -4], loop_updates=2, same_vshift=3)
    return scenario, settings, expect


def overflow_case():
    seed = 2202
    serving = Cell(pci=257, nrs_level_db=0.0, data_level_db=-8.0, doppler_hz=-20.0, phase=2.1)
    offset = -3
    freq_init = 0xFF0000
    scenario = Scenario(name="overflow", seed=seed, cells=[serving], samples=10500, nrs_amplitude=6000.0,
                        frame_offset=offset, cfo_hz=-7500.0 - 130.0, noise_rms=40.0)

    # Overdrive the receiver once tracking runs, and add a full-scale tone on subcarrier 3
    resume = 2 * SLOT_SAMPLES
    scenario.gain_schedule.append((resume, scenario.samples - 1, 3.0))
    tone_start = resume + 4 * SLOT_SAMPLES
    scenario.tones.append(Tone(tone_start, tone_start + 2 * SLOT_SAMPLES - 1, -3 * 15000.0 - 7630.0, 40000.0))

    # FREQ_INIT steps the NCO back one table entry a sample, so sample m uses entry -m mod 256
    # until the first loop update. A pair of clipped samples 64 apart on the 45 degree entries
    # saturates the rotator on the first and the first transform stage on the pair.
    for slot in range(2, 6):
        for window in (SYMBOL5_START, SYMBOL6_START):
            first = slot * SLOT_SAMPLES + window + offset
            for position in range(64):
                entry = (-(first + position)) % 256
                if entry in (96, 32):
                    scenario.forced_samples[first + position] = (-32768, 32767)
                    scenario.forced_samples[first + position + 64] = (-32768, -32768)
                    break
    settings = dict(kf=2, kt=0, kc=0, report_interval=1, freq_init=freq_init)
    expect = dict(offsets=[offset], loop_updates=3, same_vshift=0, rotator_saturation=True, transform_saturation=True)
    return scenario, settings, expect


def reset_base_case():
    seed = 3303
    serving = Cell(pci=12, nrs_level_db=0.0, data_level_db=-10.0, doppler_hz=30.0, phase=4.0)
    cells = [serving] + neighbours(seed, [66, 139, 482], [-22, -8, -15])
    scenario = Scenario(name="reset_base", seed=seed, cells=cells, samples=7000, nrs_amplitude=4500.0,
                        frame_offset=3, cfo_hz=330.0, noise_rms=40.0)
    settings = dict(kf=5, kt=7, kc=10, report_interval=0, freq_init=frequency_word(293.0))
    expect = dict(offsets=[3], loop_updates=1, same_vshift=1)
    return scenario, settings, expect


def wake_hold_case():
    seed = 4404
    serving = Cell(pci=137, nrs_level_db=0.0, data_level_db=-10.0, doppler_hz=-25.0, phase=1.9)
    cells = [serving] + neighbours(seed, [58, 413, 211], [-10, -20, -16])

    # Two wakes come while the first search computes (its collection ends at sample
    # 990) and one while the second does. The true sleeps differ from the counts
    # given, by +5 and -13 samples for the held pair and by -11 for the third.
    first_offset = -5
    second_offset = 8
    third_offset = 11
    first_resume = 2 * SLOT_SAMPLES
    second_slot = 7
    landing_spos = 640

    # The pair's summed count lands the engine on spos 640 of slot 7
    first_count = 2 * FRAME_SAMPLES + 3517
    after_first = (first_resume - first_offset + 1) % FRAME_SAMPLES
    second_count = 5 * FRAME_SAMPLES + (second_slot * SLOT_SAMPLES + landing_spos - after_first
                                        - first_count) % FRAME_SAMPLES

    # The second search resumes at slot 9 as spos 952 of slot 8. The third count lands the
    # engine on spos 640 of slot 18, so writes resume at slot 0 with a positive offset.
    second_resume = first_resume + 1 + 2 * SLOT_SAMPLES - landing_spos
    after_second = ((second_slot + 2) * SLOT_SAMPLES - second_offset + 1) % FRAME_SAMPLES
    third_count = 31 * FRAME_SAMPLES + (18 * SLOT_SAMPLES + landing_spos - after_second) % FRAME_SAMPLES
    wakes = [Wake(1300, first_count, first_count + 5),
             Wake(1650, second_count, second_count - 5 - second_offset),
             Wake(second_resume - 400, third_count, third_count - third_offset)]
    scenario = Scenario(name="wake_hold", seed=seed, cells=cells, samples=10000, nrs_amplitude=5000.0,
                        frame_offset=first_offset, cfo_hz=-180.0, noise_rms=40.0, wakes=wakes)
    settings = dict(kf=6, kt=6, kc=12, report_interval=0, freq_init=frequency_word(-200.0))
    expect = dict(offsets=[first_offset, second_offset, third_offset], slots=[0, second_slot, 18], held_wakes=3,
                  loop_updates=1, same_vshift=1)
    return scenario, settings, expect


def stall_wake_case():
    # The seed leaves bits 15:0 of the loop update's frequency sum below four times the
    # number of its Q x I products with bit 2 set, so those bits decide bit 16 of the sum.
    # With KF and KT at 0 the loop outputs show e_f and e_t whole.
    seed = 22290
    serving = Cell(pci=233, nrs_level_db=0.0, data_level_db=-10.0, doppler_hz=18.0, phase=0.4)
    cells = [serving] + neighbours(seed, [70, 302, 449], [-6, -10, -14])

    # Tracking resumes at slot 2, where sample index = fpos + first_offset
    first_offset = 5

    def index_of(slot, spos):
        return slot * SLOT_SAMPLES + spos + first_offset

    # The report after slots 4 and 5 meets a stall that lasts to slot 10, so slots 6 to 9
    # are skipped and two subframe ends wait behind it.
    stalls = [(index_of(5, 300), index_of(10, 300))]

    # The wake comes right after the symbol-5 window of slot 12 has been written, while
    # its transform loads, and lands the engine on spos 663 of slot 16. The DSP sleeps
    # 32 samples longer than it says, so the search finds -32, whose windows start with
    # the two samples that the ring's holding buffer takes during that load.
    wake_index = index_of(12, SYMBOL5_LAST + 1)
    engine_fpos = 12 * SLOT_SAMPLES + SYMBOL5_LAST + 1
    target_fpos = 16 * SLOT_SAMPLES + SYMBOL5_START + SEARCH_FIRST_OFFSET
    sleep_count = 20 * FRAME_SAMPLES + (target_fpos - engine_fpos) % FRAME_SAMPLES
    wake_offset = -32
    scenario = Scenario(name="stall_wake", seed=seed, cells=cells, samples=wake_index + 400, nrs_amplitude=5500.0,
                        frame_offset=first_offset, cfo_hz=240.0, noise_rms=40.0,
                        wakes=[Wake(wake_index, sleep_count, sleep_count - wake_offset)], stalls=stalls)
    settings = dict(kf=0, kt=0, kc=12, report_interval=0, freq_init=frequency_word(250.0))
    expect = dict(offsets=[first_offset, wake_offset], slots=[0, 16], loop_updates=1,
                  same_vshift=1, overruns=4, loop_carry=True, lag3_report=True,
                  buffered_after_wake=2, end="search")
    return scenario, settings, expect


def search_loaded_case():
    # Data on every element that the NRS leaves free, at the NRS's energy, and no noise. A window
    # 43 samples off the cell turns the comb of NRS elements by nearly whole turns, so the sum of
    # the estimates alone peaked there (-18 for the first search, 30 for the second).
    seed = 1
    serving = Cell(pci=65, nrs_level_db=0.0, data_level_db=0.0, doppler_hz=0.0, phase=0.3)
    first_offset = 25
    second_offset = -13
    wake_index = 5000
    engine_fpos = (wake_index - first_offset) % FRAME_SAMPLES
    target_fpos = 6 * SLOT_SAMPLES + 663
    sleep_count = 10 * FRAME_SAMPLES + (target_fpos - engine_fpos) % FRAME_SAMPLES
    scenario = Scenario(name="search_loaded", seed=seed, cells=[serving], samples=wake_index + 2400,
                        nrs_amplitude=1400.0, frame_offset=first_offset, cfo_hz=0.0, noise_rms=0.0,
                        wakes=[Wake(wake_index, sleep_count, sleep_count - second_offset)])
    settings = dict(kf=6, kt=6, kc=12, report_interval=0, freq_init=0)
    expect = dict(offsets=[first_offset, second_offset], slots=[0, 6], loop_updates=0, same_vshift=0, end="search")
    return scenario, settings, expect


def rsrp_neighbour_case():
    # A neighbour on the serving cell's subcarriers at half its amplitude and no data, so its
    # RSRP per tracked slot must come out about a quarter of the serving cell's
    seed = 5
    serving = Cell(pci=101, nrs_level_db=0.0, data_level_db=-math.inf, doppler_hz=0.0, phase=0.3)
    neighbour = Cell(pci=257, nrs_level_db=20 * math.log10(0.5), data_level_db=-math.inf, doppler_hz=0.0, phase=2.2)
    first_offset = -9
    second_offset = 6
    wake_index = 6250
    engine_fpos = (wake_index - first_offset) % FRAME_SAMPLES
    target_fpos = 10 * SLOT_SAMPLES + 663
    sleep_count = 50 * FRAME_SAMPLES + (target_fpos - engine_fpos) % FRAME_SAMPLES
    scenario = Scenario(name="rsrp_neighbour", seed=seed, cells=[serving, neighbour], samples=12500,
                        nrs_amplitude=1400.0, frame_offset=first_offset, cfo_hz=0.0, noise_rms=20.0,
                        wakes=[Wake(wake_index, sleep_count, sleep_count - second_offset)])
    settings = dict(kf=6, kt=6, kc=12, report_interval=0, freq_init=0)
    expect = dict(offsets=[first_offset, second_offset], slots=[0, 10], loop_updates=2, same_vshift=1,
                  rsrp_ratio=(2.0, 8.0))
    return scenario, settings, expect


def search_noise_case():
    # No data and noise at 11 dB per resource element, so the bins beside the carrier hold noise
    # alone and the search must take the peak of |S|^2. Each wake comes 40 samples after writes
    # resume and lands the engine on spos 640 of the next search slot. The seed gives a search in
    # which |S|^2 - 16 L alone peaks more than 4 samples off the cell.
    seed = 8
    serving = Cell(pci=397, nrs_level_db=0.0, data_level_db=-math.inf, doppler_hz=0.0, phase=1.1)
    offsets = [19, -26, 8, 30]
    slots = [0, 6, 13, 3]
    frames = [10, 37, 23]
    wakes = []
    resume_index = 2 * SLOT_SAMPLES
    for number in range(1, len(offsets)):
        wake_index = resume_index + 40
        engine_fpos = (slots[number - 1] + 2) * SLOT_SAMPLES - offsets[number - 1] + 40
        target_fpos = slots[number] * SLOT_SAMPLES + 640
        sleep_count = frames[number - 1] * FRAME_SAMPLES + (target_fpos - engine_fpos) % FRAME_SAMPLES
        wakes.append(Wake(wake_index, sleep_count, sleep_count - offsets[number]))
        resume_index = wake_index + 2 * SLOT_SAMPLES - 640
    scenario = Scenario(name="search_noise", seed=seed, cells=[serving], samples=resume_index,
                        nrs_amplitude=1400.0, frame_offset=offsets[0], cfo_hz=0.0,
                        noise_rms=8 * 1400.0 / 10 ** (11 / 20), wakes=wakes)
    settings = dict(kf=6, kt=6, kc=12, report_interval=0, freq_init=0)
    expect = dict(offsets=offsets, slots=slots, offset_tolerance=4, leakage_miss=True, loop_updates=0,
                  same_vshift=0, end="search")
    return scenario, settings, expect


def rsrp_delay_case():
    # A neighbour on other subcarriers at half amplitude whose frame comes 6 samples after the
    # serving cell's, within the cyclic prefix, so its RSRP per tracked slot must still come out
    # about a quarter of the serving cell's. The top testbench's workload run needs a search
    # after a wake, so one follows the first loop update.
    seed = 6
    serving = Cell(pci=349, nrs_level_db=0.0, data_level_db=-math.inf, doppler_hz=0.0, phase=0.8)
    neighbour = Cell(pci=214, nrs_level_db=20 * math.log10(0.5), data_level_db=-math.inf, doppler_hz=0.0,
                     phase=4.1, delay=6)
    first_offset = -14
    second_offset = 5
    wake_index = 6250
    engine_fpos = (wake_index - first_offset) % FRAME_SAMPLES
    target_fpos = 10 * SLOT_SAMPLES + 663
    sleep_count = 20 * FRAME_SAMPLES + (target_fpos - engine_fpos) % FRAME_SAMPLES
    scenario = Scenario(name="rsrp_delay", seed=seed, cells=[serving, neighbour], samples=wake_index + 2400,
                        nrs_amplitude=1400.0, frame_offset=first_offset, cfo_hz=0.0, noise_rms=20.0,
                        wakes=[Wake(wake_index, sleep_count, sleep_count - second_offset)])
    settings = dict(kf=6, kt=6, kc=12, report_interval=0, freq_init=0)
    expect = dict(offsets=[first_offset, second_offset], slots=[0, 10], loop_updates=1, same_vshift=0,
                  rsrp_ratio=(2.0, 8.0), end="search")
    return scenario, settings, expect


def rsrp_shared_case():
    # A neighbour on the serving cell's subcarriers at half its amplitude and no data, whose
    # carrier lies 20 Hz above the serving cell's. For PCIs 413 and 197 the 40 lag-0 products of
    # a frame carry -16 times the serving cell's power beside the neighbour's own, so lag 0 alone
    # would read the neighbour as 0. A report covers one frame, and five follow the first search. The
    # neighbour also moves the peak of the serving cell's search by up to two samples, as its
    # phase goes. A wake and a search close the stimulus, for the top testbench's workload run.
    seed = 7
    serving = Cell(pci=413, nrs_level_db=0.0, data_level_db=-math.inf, doppler_hz=0.0, phase=0.3)
    neighbour = Cell(pci=197, nrs_level_db=20 * math.log10(0.5), data_level_db=-math.inf, doppler_hz=20.0,
                     phase=2.2)
    first_offset = 11
    second_offset = -7
    wake_index = 102 * SLOT_SAMPLES + 600
    engine_fpos = (wake_index - first_offset) % FRAME_SAMPLES
    target_fpos = 4 * SLOT_SAMPLES + 663
    sleep_count = 20 * FRAME_SAMPLES + (target_fpos - engine_fpos) % FRAME_SAMPLES
    scenario = Scenario(name="rsrp_shared", seed=seed, cells=[serving, neighbour], samples=wake_index + 2400,
                        nrs_amplitude=1400.0, frame_offset=first_offset, cfo_hz=0.0, noise_rms=60.0,
                        wakes=[Wake(wake_index, sleep_count, sleep_count - second_offset)])
    settings = dict(kf=6, kt=6, kc=12, report_interval=9, freq_init=0)

    # The searches find +12 and -9 with the cell at +11 and -8. Every report of one frame must
    # read the neighbour above 0 and within 3 dB of a quarter of the serving cell.
    expect = dict(offsets=[12, -9], slots=[0, 4], offset_tolerance=2, loop_updates=49, same_vshift=1,
                  rsrp_ratio=(2.0, 8.0), rsrp_full_reports=5, end="search")
    return scenario, settings, expect


def offset_scenario(name, seed, serving_pci, neighbour_pci, offset_hz, delay=0):
    """A neighbour at half the serving cell's amplitude without data, whose carrier lies offset_hz
    from the serving cell's and whose frame comes delay samples after it. A report covers one
    frame, five follow the first search, and a wake and a search close the stimulus."""
    serving = Cell(pci=serving_pci, nrs_level_db=0.0, data_level_db=-math.inf, doppler_hz=0.0, phase=0.3)
    neighbour = Cell(pci=neighbour_pci, nrs_level_db=20 * math.log10(0.5), data_level_db=-math.inf,
                     doppler_hz=offset_hz, phase=2.2, delay=delay)
    first_offset = 11
    second_offset = -7
    wake_index = 102 * SLOT_SAMPLES + 600
    engine_fpos = (wake_index - first_offset) % FRAME_SAMPLES
    target_fpos = 4 * SLOT_SAMPLES + 663
    sleep_count = 20 * FRAME_SAMPLES + (target_fpos - engine_fpos) % FRAME_SAMPLES
    scenario = Scenario(name=name, seed=seed, cells=[serving, neighbour], samples=wake_index + 2400,
                        nrs_amplitude=1400.0, frame_offset=first_offset, cfo_hz=0.0, noise_rms=60.0,
                        wakes=[Wake(wake_index, sleep_count, sleep_count - second_offset)])
    settings = dict(kf=6, kt=6, kc=12, report_interval=9, freq_init=0)
    return scenario, settings


def rsrp_offset_case():
    # A neighbour on other subcarriers whose carrier lies 200 Hz above the serving cell's. The
    # loops hold the NCO on the serving cell, so the neighbour's products turn by 2 pi 200 Hz d
    # over each slot distance d, and the real parts of its Doppler lag sums come near 0. Every
    # report of one frame must read it above 0 and within 3 dB of a quarter of the serving cell.
    scenario, settings = offset_scenario("rsrp_offset", 9, 134, 137, 200.0)
    expect = dict(offsets=[11, -7], slots=[0, 4], offset_tolerance=2, loop_updates=49, same_vshift=0,
                  rsrp_ratio=(2.0, 8.0), rsrp_full_reports=5, end="search")
    return scenario, settings, expect


CASE_BUILDERS = {
    "workload": workload_case,
    "overflow": overflow_case,
    "reset_base": reset_base_case,
    "wake_hold": wake_hold_case,
    "stall_wake": stall_wake_case,
    "search_loaded": search_loaded_case,
    "rsrp_neighbour": rsrp_neighbour_case,
    "search_noise": search_noise_case,
    "rsrp_delay": rsrp_delay_case,
    "rsrp_shared": rsrp_shared_case,
    "rsrp_offset": rsrp_offset_case,
}


# Generation and checks

def true_offsets(scenario, engine):
    """Lag of the serving cell's frame behind the engine's at the first sample of each search."""
    collected = SLOT_SAMPLES - SEARCH_ARM_SPOS + SEARCH_LAST_SPOS + 1
    times = scenario.true_times()
    offsets = []
    for search in engine.searches:
        arm_index = search.pause_index - collected
        cell_fpos = (times[arm_index] - scenario.frame_offset - scenario.cells[0].delay) % FRAME_SAMPLES
        lag = (engine.timeline[arm_index][1] - cell_fpos) % FRAME_SAMPLES
        offsets.append(int(lag - FRAME_SAMPLES if lag >= FRAME_SAMPLES // 2 else lag))
    return offsets


def search_lines(engine, lags, expected_offsets, expected_slots=None, tolerance=0):
    lines = []
    if len(engine.searches) != len(expected_offsets):
        raise CaseError("%d searches, expected %d" % (len(engine.searches), len(expected_offsets)))
    if expected_slots is not None and [search.slot for search in engine.searches] != expected_slots:
        raise CaseError("searches in slots %s, expected %s" % ([search.slot for search in engine.searches],
                                                               expected_slots))
    for number, (search, expected, lag) in enumerate(zip(engine.searches, expected_offsets, lags)):
        column = 2 if search.data else 1
        ranked = sorted(((item[0], item[column]) for item in search.metrics), key=lambda item: -item[1])
        (best_offset, best_metric), (second_offset, second_metric) = ranked[0], ranked[1]
        margin = (best_metric - second_metric) / best_metric
        lines.append("search %d: slot %d, %s, cell at %+d, d_best %+d, M %d, runner-up d %+d at %.2f%% below"
                     % (number, search.slot, "data" if search.data else "no data", lag, search.best_offset,
                        best_metric, second_offset, 100 * margin))
        if tolerance == 0 and search.best_offset != expected:
            raise CaseError("search %d found %+d, the signal has %+d" % (number, search.best_offset, expected))
        if abs(search.best_offset - lag) > tolerance:
            raise CaseError("search %d found %+d, the cell is at %+d" % (number, search.best_offset, lag))
        if best_metric == second_metric or margin < MINIMUM_MARGIN:
            raise CaseError("search %d peak not clear: margin %.3f%%" % (number, 100 * margin))
    return lines


def leakage_lines(engine, lags):
    """Peaks of |S|^2 - 16 L alone, at least one of them more than 4 samples off the cell."""
    found = [max(search.metrics, key=lambda item: (item[2], -item[0]))[0] for search in engine.searches]
    if all(abs(offset - lag) <= 4 for offset, lag in zip(found, lags)):
        raise CaseError("|S|^2 - 16 L alone finds every cell within 4 samples: %s" % found)
    return ["|S|^2 - 16 L alone peaks at %s" % " ".join("%+d" % offset for offset in found)]


def stall_lines(engine, stalls, expected_overruns):
    """The stalls keep clear of window ends and searches, and skip the expected slots."""
    lines = []
    collected = SLOT_SAMPLES - SEARCH_ARM_SPOS + SEARCH_LAST_SPOS + 1
    busy = [(search.pause_index - collected, search.resume_index) for search in engine.searches]
    for first, last in stalls:
        for edge in (first, last):
            for index in range(max(0, edge - STALL_MARGIN), min(len(engine.timeline), edge + STALL_MARGIN + 1)):
                _, fpos, _, write = engine.timeline[index]
                if write and fpos % SLOT_SAMPLES in (SYMBOL5_LAST, SYMBOL6_LAST):
                    raise CaseError("stall edge at sample %d lies within %d samples of spos %d"
                                    % (edge, STALL_MARGIN, fpos % SLOT_SAMPLES))
        for start, end in busy:
            if start - STALL_MARGIN <= last and (end < 0 or first <= end + STALL_MARGIN):
                raise CaseError("stall from sample %d to %d meets a search" % (first, last))
        lines.append("stall of the report stream from sample %d to %d" % (first, last))
    if engine.overruns != expected_overruns:
        raise CaseError("%d overruns, expected %d" % (engine.overruns, expected_overruns))
    if stalls:
        lines.append("%d slots skipped behind the stalls" % engine.overruns)
    return lines


def carry_lines(engine):
    """Bit 2 of the Q x I products in a discriminator sum decides a bit of e_f or e_t, and with
    KF and KT at 0 the loop outputs show every bit of both."""
    lines = []
    if engine.config.kf != 0 or engine.config.kt != 0:
        raise CaseError("KF and KT must be 0 for the discriminators' low bits to reach the ports")
    for update in engine.loop_updates:
        sums = (("frequency", update.frequency_sum_q, update.frequency_qi, update.e_f),
                ("timing", update.timing_sum_q, update.timing_qi, update.e_t))
        for name, total, terms, value in sums:
            low = total & 0xFFFF
            with_bit2 = sum(1 for term in terms if term & 4)
            if low < 4 * with_bit2 and abs(value) < 0x7FFF:
                lines.append("%s sum %d: bits 15:0 are %d, below 4 x %d Q x I terms with bit 2"
                             % (name, total, low, with_bit2))
    if not lines:
        raise CaseError("no loop update where bit 2 of a Q x I product decides a bit of e_f or e_t")
    return lines


def buffered_lines(writes, samples, wakes, stalls, engine, count):
    """Each of the first samples after the last wake changes the last search report, and nothing
    before it."""
    lines = []
    wake_index = wakes[-1][0]
    last_report = len(engine.report_words) - 4
    for index in range(wake_index, wake_index + count):
        changed = list(samples)
        changed[index] = 0
        words = run(writes, changed, wakes, stalls).report_words
        differ = [number for number, (word, other) in enumerate(zip(engine.report_words, words)) if word != other]
        if len(words) != len(engine.report_words) or not differ or differ[0] < last_report:
            raise CaseError("sample %d after the wake does not reach the last search report alone" % index)
        lines.append("sample %d after the wake changes search report word %d" % (index, differ[0] - last_report))
    return lines


def lag3_words(report_words):
    """Word 5 of every measurement report, one list for each report phase."""
    phases = []
    position = 0
    previous_cell = 16
    while position < len(report_words):
        word = report_words[position]
        if word >> 28 == 2:
            position += 4
            previous_cell = 16
            continue
        cell = (word >> 24) & 0xF
        if cell <= previous_cell:
            phases.append([])
        phases[-1].append(report_words[position + 5])
        previous_cell = cell
        position += 6
    return phases


def rsrp_per_slot(report_words):
    """RSRP per tracked slot of each cell, over all measurement reports."""
    totals = {}
    position = 0
    while position < len(report_words):
        word = report_words[position]
        if word >> 28 == 2:
            position += 4
            continue
        total = totals.setdefault((word >> 24) & 0xF, [0, 0])
        total[0] += report_words[position + 1]
        total[1] += word & 0xFF
        position += 6
    return {cell: rsrp / slots for cell, (rsrp, slots) in totals.items() if slots}


def measurement_reports(report_words):
    """(cell, slot count, RSRP) of every cell in each measurement report, one list a report."""
    reports = []
    position = 0
    previous_cell = 16
    while position < len(report_words):
        word = report_words[position]
        if word >> 28 == 2:
            position += 4
            previous_cell = 16
            continue
        cell = (word >> 24) & 0xF
        if cell <= previous_cell:
            reports.append([])
        reports[-1].append((cell, word & 0xFF, report_words[position + 1]))
        previous_cell = cell
        position += 6
    return reports


def rsrp_lines(engine, bounds=None, full_reports=0):
    """The RSRP ratio of cells 0 and 1 over all reports within bounds, and with full_reports that
    many reports of report_interval + 1 complete subframes, in none of which cell 1 reads 0 and
    each within bounds."""
    per_slot = rsrp_per_slot(engine.report_words)
    if 0 not in per_slot or 1 not in per_slot:
        raise CaseError("no RSRP for cells 0 and 1")
    if per_slot[1] <= 0:
        raise CaseError("RSRP of cell 1 is 0 in every report")
    ratio = per_slot[0] / per_slot[1]
    if bounds and not bounds[0] <= ratio <= bounds[1]:
        raise CaseError("RSRP per slot of cell 0 over cell 1 is %.2f, outside %.1f to %.1f" % (ratio, *bounds))
    lines = ["RSRP per tracked slot %.0f and %.0f, ratio %.2f" % (per_slot[0], per_slot[1], ratio)]
    if not full_reports:
        return lines

    full_slots = 2 * (engine.config.report_interval + 1)
    ratios = []
    for report in measurement_reports(engine.report_words):
        rsrp = {cell: value for cell, slots, value in report if slots == full_slots}
        if 0 not in rsrp or 1 not in rsrp:
            continue
        if rsrp[1] <= 0:
            raise CaseError("report %d of %d slots: RSRP of cell 1 is 0" % (len(ratios), full_slots))
        ratios.append(rsrp[0] / rsrp[1])
        if bounds and not bounds[0] <= ratios[-1] <= bounds[1]:
            raise CaseError("report %d of %d slots: RSRP of cell 0 over cell 1 is %.2f, outside %.1f to %.1f"
                            % (len(ratios) - 1, full_slots, ratios[-1], *bounds))
    if len(ratios) != full_reports:
        raise CaseError("%d reports of %d slots, expected %d" % (len(ratios), full_slots, full_reports))
    lines.append("RSRP ratio in each report of %d slots: %s" % (full_slots, " ".join("%.2f" % r for r in ratios)))
    return lines


def build(name, folder):
    scenario, settings, expect = CASE_BUILDERS[name]()
    writes = ring_writes(scenario.cells, settings)
    wakes = [(wake.before_index, wake.sleep_count) for wake in scenario.wakes]
    serving_vshift = scenario.cells[0].pci % 6
    pcis = [cell.pci for cell in scenario.cells]
    if len(set(pcis)) != len(pcis) or max(pcis) > 503:
        raise CaseError("PCIs must be distinct and at most 503")
    same_vshift = sum(1 for cell in scenario.cells[1:] if cell.pci % 6 == serving_vshift)
    if same_vshift != expect["same_vshift"]:
        raise CaseError("%d neighbours share the serving vshift, expected %d" % (same_vshift, expect["same_vshift"]))

    # Cut the stimulus one sample after the last expected loop update takes effect, or
    # after the last sample that the last search collects
    samples = scenario.sample_words()
    stalls = scenario.stalls
    engine = run(writes, samples, wakes, stalls)
    if len(engine.loop_updates) < expect["loop_updates"]:
        raise CaseError("only %d loop updates in the long run" % len(engine.loop_updates))
    if expect.get("end") == "search":
        if len(engine.searches) < len(expect["offsets"]):
            raise CaseError("only %d searches in the long run" % len(engine.searches))
        length = engine.searches[len(expect["offsets"]) - 1].pause_index
    else:
        length = engine.loop_updates[expect["loop_updates"] - 1].sample_index + 1
    samples = samples[:length]
    engine = Engine(Config.from_ring_writes(writes), keep_timeline=True).run(samples, wakes, stalls)

    lags = true_offsets(scenario, engine)
    lines = search_lines(engine, lags, expect["offsets"], expect.get("slots"), expect.get("offset_tolerance", 0))
    if expect.get("leakage_miss"):
        lines += leakage_lines(engine, lags)
    if engine.pending_at_wake:
        raise CaseError("a loop update is pending at a wake")
    if len(engine.held_wakes) != expect.get("held_wakes", 0):
        raise CaseError("%d wakes held during a search, expected %d" % (len(engine.held_wakes),
                                                                       expect.get("held_wakes", 0)))
    if len(engine.loop_updates) != expect["loop_updates"]:
        raise CaseError("%d loop updates after the cut" % len(engine.loop_updates))
    rotator = engine.saturation.get("rotator")
    transform = engine.saturation.get("transform")
    if expect.get("rotator_saturation") and not rotator:
        raise CaseError("no rotator saturation")
    if expect.get("transform_saturation") and not transform:
        raise CaseError("no transform saturation")
    lines += stall_lines(engine, stalls, expect.get("overruns", 0))
    if expect.get("loop_carry"):
        lines += carry_lines(engine)
    if expect.get("lag3_report") and not any(lag3_words(engine.report_words)[-1]):
        raise CaseError("the last report carries no lag-3 Doppler sum")
    if expect.get("buffered_after_wake"):
        lines += buffered_lines(writes, samples, wakes, stalls, engine, expect["buffered_after_wake"])
    if expect.get("rsrp_ratio") or expect.get("rsrp_full_reports"):
        lines += rsrp_lines(engine, expect.get("rsrp_ratio"), expect.get("rsrp_full_reports", 0))

    write_case(folder, writes, samples, wakes, engine, stalls)

    measurement_reports = sum(1 for word in engine.report_words if word >> 28 == 1)
    print("%s: %d samples, %d cells, %d ring writes, %d wakes" % (name, len(samples), len(scenario.cells),
                                                                  len(writes), len(wakes)))
    for line in lines:
        print("  " + line)
    print("  %d report words (%d search reports, %d cell reports), %d tracked slots"
          % (len(engine.report_words), len(engine.searches), measurement_reports, len(engine.tracked_slots)))
    for update in engine.loop_updates:
        print("  loop update at abs %06x (sample %d): e_f %d, e_t %d, freq word %06x, timing adjust %d"
              % (update.apply_abs, update.sample_index, update.e_f, update.e_t, update.freq_word,
                 update.timing_adjust))
    print("  clipped input samples %d, saturations: rotator %d, transform %d, e_f %d, e_t %d, timing adjust %d"
          % (engine.clipped_inputs, rotator, transform, engine.saturation.get("e_f"),
             engine.saturation.get("e_t"), engine.saturation.get("timing_adjust")))
    return engine


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASE_BUILDERS), help="case names (default: all)")
    parser.add_argument("--output", default=CASES, help="folder that receives one subfolder per case")
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASE_BUILDERS:
            parser.error("unknown case %s" % name)
        try:
            build(name, os.path.join(arguments.output, name))
        except CaseError as error:
            print("%s: FAIL: %s" % (name, error))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
