#!/usr/bin/env python3
"""Stimulus, cycle model and checks for the front end and sample ring unit test."""

import argparse
import bisect
import math
import pathlib
import random
import re
import sys

MASK24 = (1 << 24) - 1
STIMULUS_WIDTH = 136
MIN_SPACING = 56
MAX_SPACING = 60
BURST_LENGTH = 128
HOLD_DEPTH = 3
ROTATOR_STEPS = 6

# Per-cycle stimulus word, field name, low bit and width
FIELDS = [
    ("rst", 0, 1),
    ("valid", 1, 1),
    ("iq", 2, 32),
    ("freq_word", 34, 24),
    ("load", 58, 1),
    ("load_value", 59, 24),
    ("tb_abs", 83, 24),
    ("tb_slot", 107, 5),
    ("tb_spos", 112, 10),
    ("tb_write", 122, 1),
    ("rd_en", 123, 1),
    ("rd_addr", 124, 9),
]


# Rotator reference

def sat16(value):
    return max(-32768, min(32767, value))


def rotator_table():
    cosine = []
    sine = []
    for index in range(256):
        angle = 2.0 * math.pi * index / 256
        cosine.append(math.floor(23170 * math.cos(angle) + 0.5))
        sine.append(math.floor(23170 * math.sin(angle) + 0.5))
    return cosine, sine


COS, SIN = rotator_table()


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def rotate(iq, phase):
    i = to_signed16(iq)
    q = to_signed16(iq >> 16)
    index = (phase >> 16) & 0xFF
    y_i = sat16((i * COS[index] + q * SIN[index] + 16384) >> 15)
    y_q = sat16((q * COS[index] - i * SIN[index] + 16384) >> 15)
    return ((y_q & 0xFFFF) << 16) | (y_i & 0xFFFF)


def pack_iq(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# Stimulus

class Stimulus:
    def __init__(self, cycles, rng):
        self.cycles = cycles
        self.data = {name: [0] * cycles for name, _, _ in FIELDS}
        for c in range(cycles):
            self.data["tb_abs"][c] = rng.getrandbits(24)
            self.data["tb_slot"][c] = rng.getrandbits(5)
            self.data["tb_spos"][c] = rng.getrandbits(10)
            self.data["tb_write"][c] = rng.getrandbits(1)

    def hold(self, name, start, value):
        for c in range(start, self.cycles):
            self.data[name][c] = value

    def write(self, path):
        lines = []
        for c in range(self.cycles):
            word = 0
            for name, low, width in FIELDS:
                word |= (self.data[name][c] & ((1 << width) - 1)) << low
            lines.append(f"{word:0{STIMULUS_WIDTH // 4}x}")
        path.write_text("\n".join(lines) + "\n")

    @classmethod
    def read(cls, path):
        words = [int(line, 16) for line in path.read_text().split()]
        stimulus = cls.__new__(cls)
        stimulus.cycles = len(words)
        stimulus.data = {}
        for name, low, width in FIELDS:
            stimulus.data[name] = [(word >> low) & ((1 << width) - 1) for word in words]
        return stimulus


def random_sample(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return pack_iq(rng.choice([-32768, 32767, 0, -32767]), rng.choice([-32768, 32767, 0, -32767]))
    if kind == 1:
        return pack_iq(rng.randint(-64, 64), rng.randint(-64, 64))
    if kind == 2:
        return pack_iq(rng.randint(30000, 32767) * rng.choice([-1, 1]), rng.randint(30000, 32767) * rng.choice([-1, 1]))
    return rng.getrandbits(32)


def random_freq_word(rng):
    kind = rng.randrange(3)
    if kind == 0:
        return rng.randint(-3000, 3000) & MASK24
    if kind == 1:
        return rng.getrandbits(8) << 16
    return rng.getrandbits(24)


class SamplePlan:
    def __init__(self, rng):
        self.rng = rng
        self.samples = []
        self.loads = []
        self.freq_changes = []
        self.resets = []
        self.abs_counter = 0xFFFF00
        self.fpos = rng.randrange(19200)

    def add(self, pin_cycle, iq, write=True):
        self.samples.append({
            "pin": pin_cycle,
            "iq": iq,
            "abs": self.abs_counter,
            "slot": self.fpos // 960,
            "spos": self.fpos % 960,
            "write": 1 if write else 0,
        })
        self.abs_counter = (self.abs_counter + 1) & MASK24
        self.fpos = (self.fpos + 1) % 19200


def plan_main(rng):
    plan = SamplePlan(rng)

    # Reset at the start, with a strobe and a load that must be ignored
    plan.resets.append((0, 4))
    plan.loads.append((3, rng.getrandbits(24)))
    extra_strobes = [2]

    # First sample in the first cycle after reset, full scale at phase zero
    t = 5
    plan.add(t, pack_iq(32767, 32767))
    first_reads = [t]

    def step():
        return plan.rng.randint(MIN_SPACING, MAX_SPACING)

    # Random samples, frequency words and loads
    for _ in range(500):
        t += step()
        plan.add(t, random_sample(rng), rng.random() > 0.1)
        if rng.random() < 0.4:
            where = t + 1 if rng.random() < 0.4 else rng.randint(t - 50, t)
            plan.freq_changes.append((where, random_freq_word(rng)))
        if rng.random() < 0.1:
            where = t + 1 if rng.random() < 0.5 else rng.randint(t - 50, t)
            plan.loads.append((where, rng.getrandbits(24)))

    # Clipped full scale at every table index, the phase loaded before each sample
    for index in range(256):
        for value in (pack_iq(-32768, -32768), pack_iq(32767, 32767)):
            previous = t
            t += step()
            plan.loads.append((rng.randint(previous + 1, t), (index << 16) | rng.getrandbits(16)))
            plan.add(t, value, rng.random() > 0.05)

    # Reset while a sample is in the rotator, then a sample in the first cycle after it
    t += step()
    plan.add(t, random_sample(rng))
    plan.resets.append((t + 3, t + 5))
    extra_strobes.append(t + 4)
    t += 6
    plan.add(t, pack_iq(-32768, -32768))
    first_reads.append(t)

    # A long pause of dropped samples, then random traffic again
    for k in range(600):
        t += step()
        write = not (100 <= k < 140) and rng.random() > 0.1
        plan.add(t, random_sample(rng), write)
        if rng.random() < 0.4:
            where = t + 1 if rng.random() < 0.4 else rng.randint(t - 50, t)
            plan.freq_changes.append((where, random_freq_word(rng)))
        if rng.random() < 0.1:
            where = t + 1 if rng.random() < 0.5 else rng.randint(t - 50, t)
            plan.loads.append((where, rng.getrandbits(24)))

    # Reset during a read burst with writes held back, then a sample in the first cycle after it
    t += step()
    plan.add(t, random_sample(rng))
    reset_burst = t + 1
    t += step()
    plan.add(t, random_sample(rng))
    reset_start = reset_burst + 75
    plan.resets.append((reset_start, reset_start + 2))
    t = reset_start + 3
    plan.add(t, pack_iq(32767, -32768))
    first_reads.append(t)

    for _ in range(300):
        t += step()
        plan.add(t, random_sample(rng), rng.random() > 0.1)
        if rng.random() < 0.4:
            plan.freq_changes.append((rng.randint(t - 50, t + 1), random_freq_word(rng)))

    return plan, t, extra_strobes, first_reads, [reset_burst]


def plan_overflow(rng):
    plan = SamplePlan(rng)
    plan.resets.append((0, 4))
    t = 5
    for _ in range(40):
        plan.add(t, random_sample(rng))
        t += 9
    return plan, t, [], [], [20]


def build_stimulus(plan, last_pin, extra_strobes, first_reads, forced_bursts, rng, burst_length):
    cycles = last_pin + 600 + 4 * BURST_LENGTH + 200
    stimulus = Stimulus(cycles, rng)
    data = stimulus.data

    for start, end in plan.resets:
        for c in range(start, end + 1):
            data["rst"][c] = 1
    in_reset = set(c for start, end in plan.resets for c in range(start, end + 1))

    for sample in plan.samples:
        c = sample["pin"]
        data["valid"][c] = 1
        data["iq"][c] = sample["iq"]
        data["tb_abs"][c + 2] = sample["abs"]
        data["tb_slot"][c + 2] = sample["slot"]
        data["tb_spos"][c + 2] = sample["spos"]
        data["tb_write"][c + 2] = sample["write"]
    for c in extra_strobes:
        data["valid"][c] = 1
        data["iq"][c] = rng.getrandbits(32)
    for c in range(cycles):
        if not data["valid"][c]:
            data["iq"][c] = rng.getrandbits(32)

    for c, value in sorted(plan.freq_changes):
        stimulus.hold("freq_word", c, value)
    for c, value in plan.loads:
        data["load"][c] = 1
        data["load_value"][c] = value

    # Window reads near the write pointer, mostly covering the latest samples
    pins = [sample["pin"] for sample in plan.samples]
    bursts = list(forced_bursts)
    c = 40
    while c < last_pin:
        bursts.append(c)
        c += burst_length + rng.randint(60, 600)
    for start in bursts:
        before = [sample for sample in plan.samples if sample["pin"] < start]
        latest = before[-1]["abs"] if before else 0
        if rng.random() < 0.8:
            address = (latest - rng.randint(burst_length - 28, burst_length - 1)) & 0x1FF
        else:
            address = rng.getrandbits(9)
        for k in range(burst_length):
            if start + k < cycles:
                data["rd_en"][start + k] = 1
                data["rd_addr"][start + k] = (address + k) & 0x1FF
    for _ in range(len(pins) // 4):
        c = rng.randrange(10, last_pin)
        data["rd_en"][c] = 1
        data["rd_addr"][c] = rng.getrandbits(9)

    # Final sweep of the whole ring once the last write has drained
    final = last_pin + 600
    for k in range(4 * BURST_LENGTH):
        data["rd_en"][final + k] = 1
        data["rd_addr"][final + k] = k

    for c in in_reset:
        data["rd_en"][c] = 0
    for c in first_reads:
        data["rd_en"][c] = 1
        data["rd_addr"][c] = rng.getrandbits(9)
    return stimulus


# Cycle model of fe_unit feeding smp_ring

def model(stimulus):
    data = stimulus.data
    expected = {"P": [], "S": [], "W": [], "R": []}
    stats = {"max_depth": 0, "delayed_writes": 0, "overflow": [], "full_scale": set(), "saturated": 0, "lost": 0}

    accept = 0
    port_iq = 0
    phase = 0
    valid_chain = [0] * ROTATOR_STEPS
    stage = [0] * ROTATOR_STEPS
    smp_valid = 0
    sideband = (0, 0, 0, 0)
    smp_data = 0
    hold = []
    memory = {}

    for c in range(stimulus.cycles):
        read = data["rd_en"][c]
        if read:
            expected["R"].append((c + 2, memory.get(data["rd_addr"][c])))

        if data["rst"][c]:
            stats["lost"] += len(hold) + accept + sum(valid_chain)
            accept = 0
            phase = 0
            valid_chain = [0] * ROTATOR_STEPS
            smp_valid = 0
            sideband = (0, 0, 0, 0)
            smp_data = 0
            hold = []
            port_iq = data["iq"][c]
            continue

        # Outputs of this cycle
        if accept:
            expected["P"].append((c, phase))
        if smp_valid:
            expected["S"].append((c, smp_data) + sideband)

        if hold and not read:
            head = hold.pop(0)
            expected["W"].append((c, head[1] & 0x1FF, head[1], head[2], head[3]))
            memory[head[1] & 0x1FF] = head[0]
            if head[4] > 0:
                stats["delayed_writes"] += 1
        for entry in hold:
            entry[4] += 1
        if smp_valid and sideband[3]:
            if len(hold) < HOLD_DEPTH:
                hold.append([smp_data, sideband[0], sideband[1], sideband[2], 0])
            else:
                stats["overflow"].append(c)
        stats["max_depth"] = max(stats["max_depth"], len(hold))

        # Next state
        if valid_chain[0]:
            sideband = (data["tb_abs"][c], data["tb_slot"][c], data["tb_spos"][c], data["tb_write"][c])
        if valid_chain[-1]:
            smp_data = stage[-1]
        if accept and port_iq in (pack_iq(-32768, -32768), pack_iq(32767, 32767)):
            stats["full_scale"].add((port_iq, (phase >> 16) & 0xFF))
        stage = [rotate(port_iq, phase) if accept else 0] + stage[:-1]
        smp_valid = valid_chain[-1]

        if data["load"][c]:
            phase = data["load_value"][c]
        elif accept:
            phase = (phase + data["freq_word"][c]) & MASK24
        valid_chain = [accept] + valid_chain[:-1]
        accept = data["valid"][c]
        port_iq = data["iq"][c]

    return expected, stats


# Testbench log and checks

def parse_log(path):
    observed = {"P": [], "S": [], "W": [], "R": []}
    ended = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            ended = int(words[1])
            continue
        if words[0] not in observed:
            continue
        values = []
        for word in words[1:]:
            try:
                values.append(int(word, 16))
            except ValueError:
                values.append(None)
        values[0] = int(words[1])
        observed[words[0]].append(tuple(values))
    return observed, ended


def compare_lists(kind, expected, observed, failures):
    for k, (want, got) in enumerate(zip(expected, observed)):
        if want != got:
            failures.append(f"{kind} #{k}: expected {fmt(want)}, got {fmt(got)}")
            return
    if len(expected) != len(observed):
        failures.append(f"{kind}: expected {len(expected)} lines, got {len(observed)}")


def fmt(entry):
    return " ".join(str(entry[0]) if k == 0 else ("x" if v is None else f"{v:x}") for k, v in enumerate(entry))


def check(folder, case, log_name):
    stimulus = Stimulus.read(folder / "stimulus.hex")
    expected, stats = model(stimulus)
    observed, ended = parse_log(folder / log_name)
    failures = []

    if ended != stimulus.cycles:
        failures.append(f"testbench ended at {ended}, expected {stimulus.cycles} cycles")

    for kind, name in (("P", "accept and phase"), ("S", "rotated samples"), ("W", "write events")):
        compare_lists(name, expected[kind], observed[kind], failures)

    # Read data where the ring content is known
    observed_reads = {entry[0]: entry[1] for entry in observed["R"]}
    compared = 0
    for cycle, want in expected["R"]:
        if cycle >= stimulus.cycles:
            continue
        if cycle not in observed_reads:
            failures.append(f"read data at cycle {cycle} not logged")
            break
        if want is None:
            continue
        compared += 1
        if observed_reads[cycle] != want:
            failures.append(f"read data at cycle {cycle}: expected {fmt((cycle, want))}, got {fmt((cycle, observed_reads[cycle]))}")
            break

    # Properties that do not rest on the cycle model
    read_cycles = set(c for c in range(stimulus.cycles) if stimulus.data["rd_en"][c])
    for entry in observed["W"]:
        if entry[0] in read_cycles:
            failures.append(f"write event at cycle {entry[0]} in a read cycle")
            break
    written = [entry for entry in observed["S"] if entry[5] == 1]
    event_abs = [entry[2] for entry in observed["W"]]
    position = 0
    for value in event_abs:
        while position < len(written) and written[position][2] != value:
            position += 1
        if position == len(written):
            failures.append("write events out of sample order or for a dropped sample")
            break
        position += 1
    dropped = [entry[2] for entry in observed["S"] if entry[5] == 0]
    if set(dropped) & set(event_abs):
        failures.append("a sample with in_write = 0 produced a write event")

    # Every written sample is read back before its address is written again
    data_by_abs = {entry[2]: entry[1] for entry in written}
    reads_by_address = {}
    for c in sorted(read_cycles):
        reads_by_address.setdefault(stimulus.data["rd_addr"][c], []).append(c)
    events = sorted(observed["W"])
    next_write = {}
    unread = 0
    for event in reversed(events):
        cycle, address = event[0], event[1]
        limit = next_write.get(address, stimulus.cycles)
        next_write[address] = cycle
        candidates = reads_by_address.get(address, [])
        first = bisect.bisect_right(candidates, cycle)
        want = data_by_abs.get(event[2])
        if not any(observed_reads.get(rc + 2) == want for rc in candidates[first:] if rc < limit):
            unread += 1
    if unread:
        failures.append(f"{unread} written samples were not read back")

    if case == "main":
        if stats["max_depth"] < HOLD_DEPTH:
            failures.append(f"holding buffer only reached depth {stats['max_depth']}")
        missing = 512 - len(stats["full_scale"])
        if missing:
            failures.append(f"{missing} full-scale sample and table index pairs were not covered")
        if stats["overflow"]:
            failures.append(f"the model overflows at cycles {stats['overflow'][:4]}")

    print(f"{case}: {stimulus.cycles} cycles, {len(observed['P'])} accepts, {len(observed['S'])} samples, "
          f"{len(observed['W'])} writes ({stats['delayed_writes']} delayed by reads, depth up to {stats['max_depth']}), "
          f"{len(dropped)} dropped, {compared} reads compared, {len(stats['full_scale'])} full-scale pairs, "
          f"{stats['lost']} in flight at a reset")
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def check_overflow(folder, log_name):
    cycle = int((folder / "overflow.txt").read_text())
    # The testbench clock has a 10 ns period and cycle c ends at (10c + 5) ns, reported in ps
    time = str((10 * cycle + 5) * 1000)
    lines = (folder / log_name).read_text().splitlines()
    for k, line in enumerate(lines):
        if "holding buffer overflow" in line:
            if re.search(rf"\b{time}\b", " ".join(lines[k:k + 2])):
                print(f"overflow: the assertion fired first at cycle {cycle} as predicted")
                return True
            print(f"FAIL overflow: the first report is not at cycle {cycle} (time {time}):\n{line}")
            return False
    print("FAIL overflow: the simulator reported no holding buffer overflow")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate")
    generate.add_argument("--case", choices=["main", "overflow"], required=True)
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--out", type=pathlib.Path, required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--case", choices=["main", "overflow"], required=True)
    checking.add_argument("--out", type=pathlib.Path, required=True)
    checking.add_argument("--log", default="tb.log")
    arguments = parser.parse_args()

    if arguments.command == "generate":
        rng = random.Random(arguments.seed)
        arguments.out.mkdir(parents=True, exist_ok=True)
        if arguments.case == "main":
            plan, last_pin, strobes, first_reads, bursts = plan_main(rng)
            stimulus = build_stimulus(plan, last_pin, strobes, first_reads, bursts, rng, BURST_LENGTH)
        else:
            plan, last_pin, strobes, first_reads, bursts = plan_overflow(rng)
            stimulus = build_stimulus(plan, last_pin, strobes, first_reads, bursts, rng, 300)
        stimulus.write(arguments.out / "stimulus.hex")
        (arguments.out / "cycles.txt").write_text(f"{stimulus.cycles}\n")
        _, stats = model(stimulus)
        if arguments.case == "overflow":
            if not stats["overflow"]:
                sys.exit("overflow case does not overflow the holding buffer")
            (arguments.out / "overflow.txt").write_text(f"{stats['overflow'][0]}\n")
        return

    if arguments.case == "overflow":
        sys.exit(0 if check_overflow(arguments.out, arguments.log) else 1)
    sys.exit(0 if check(arguments.out, arguments.case, arguments.log) else 1)


if __name__ == "__main__":
    main()
