#!/usr/bin/env python3
"""Scan test of a stitched netlist: shift through every chain, then capture on each clock alone."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_BENCH = ROOT / "tests/scan/scan_tb.sv"
REFERENCE_BENCH = ROOT / "tests/scan/capture_reference_tb.sv"
REFERENCE_FLOPS = ROOT / "tests/scan/reference_flops.v"

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Tester connections
CLOCKS = {"clk_core": "core_clock", "clk_ring": "ring_clock"}
RESETS = ["rst_core_n", "rst_ring_n"]
CHAINS = 4
BALANCE = 0.05

# Capture rounds in the order the testbenches run them
CAPTURES = ["clk_core", "clk_ring"]
SEED = 11

# The reference replaces each scan flop by a plain flop of the same pins
REFERENCE_CELLS = {
    "sg13g2_sdfrbpq_1": "reference_sdfrbpq",
    "sg13g2_sdfrbpq_2": "reference_sdfrbpq",
    "sg13g2_sdfrbp_1": "reference_sdfrbp",
    "sg13g2_sdfrbp_2": "reference_sdfrbp",
}

RUN_SECONDS = 600


class CheckError(Exception):
    pass


def read_chains(path):
    """Chain order as the stitch wrote it: (flop name, clock) from scan_in to scan_out."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the chain order: {error}")
    chains = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 4 and words[0].isdigit() and words[1] == "flop" and words[3] in CLOCKS:
            chains.setdefault(int(words[0]), []).append((words[2], words[3]))
        elif len(words) == 3 and words[0].isdigit() and words[1] == "latch":
            chains.setdefault(int(words[0]), [])
        else:
            raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return [chains[c] for c in range(CHAINS)]


def verilog_name(name):
    """The netlist's escaped identifier for a database name such as a\\[3\\]$_DFF_P_."""
    plain = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def read_netlist(netlist, top):
    """The top module's text, its ports with direction and width, and its SRAM instances."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the netlist: {error}")
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist}: no module {top}")
    body = match.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    for name in list(CLOCKS) + RESETS + ["test_mode", "scan_en", "scan_in", "scan_out"]:
        if name not in ports:
            raise CheckError(f"{netlist}: module {top} has no port {name}")
    srams = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+ |\w+)", body, re.M)
    return text, ports, srams


def held_value(width):
    """Functional inputs are held at alternating ones and zeros, bit 0 set."""
    return f"{width}'b" + "".join("1" if bit % 2 == 0 else "0" for bit in reversed(range(width)))


def write_dut(path, top, ports, chains):
    lengths = [len(chain) for chain in chains]
    longest = max(lengths)
    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int MAX_LENGTH = {longest};",
        "logic [CHAINS-1:0] scan_in;",
        "wire [CHAINS-1:0] scan_out;",
        "wire [MAX_LENGTH-1:0] chain_state [CHAINS];",
        "",
    ]

    tester = dict(CLOCKS)
    tester.update({name: "reset_n" for name in RESETS})
    tester.update({"test_mode": "test_mode", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"})
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in tester:
            connections.append(f".{name}({tester[name]})")
        elif direction == "input":
            connections.append(f".{name}({held_value(width)})")
        else:
            connections.append(f".{name}()")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(f"  {item}" for item in connections))
    lines.append(");")
    lines.append("")

    for c, chain in enumerate(chains):
        for i, (name, _) in enumerate(chain):
            lines.append(f"assign chain_state[{c}][{i}] = dut.{verilog_name(name)}.Q;")
        if len(chain) < longest:
            lines.append(f"assign chain_state[{c}][MAX_LENGTH-1:{len(chain)}] = '0;")
    Path(path).write_text("\n".join(lines) + "\n")


def write_memories(path, srams):
    """Both testbenches start every SRAM from the same contents and read data."""
    lines = [
        "function automatic logic [63:0] memory_word(int macro, int address);",
        "  logic [63:0] word;",
        "  word = {32'(macro + 1) * 32'h85EBCA6B, 32'(address + 1) * 32'h9E3779B1};",
        "  word ^= word << 13;",
        "  word ^= word >> 7;",
        "  word ^= word << 17;",
        "  return word;",
        "endfunction",
        "",
        "task automatic preset_memories();",
    ]
    for index, (master, name) in enumerate(srams):
        shape = re.match(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_", master)
        if not shape:
            raise CheckError(f"no model for SRAM {name.strip()} ({master})")
        kind, words, width = shape[1], int(shape[2]), int(shape[3])
        scope = f"dut.{name}.i_SRAM_{kind}_behavioral_bm_bist"
        array, outputs = ("memory", ["dr_r"]) if kind == "1P" else ("mem_arr", ["dr_a_r", "dr_b_r"])
        lines.append(f"  for (int a = 0; a < {words}; a++) {scope}.{array}[a] = {width}'(memory_word({index}, a));")
        for offset, register in enumerate(outputs):
            lines.append(f"  {scope}.{register} = {width}'(memory_word({index}, {words + offset}));")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def write_reference_state(path, chains):
    lines = ["task automatic set_state(int round);"]
    for c, chain in enumerate(chains):
        for i, (name, _) in enumerate(chain):
            lines.append(f"  dut.{verilog_name(name)}.state = load_bit(round, {c}, {i});")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def write_reference_netlist(path, text, chains):
    """The same netlist with each scan flop made a plain flop whose state can be set."""
    pattern = re.compile(r"^(\s*)(" + "|".join(REFERENCE_CELLS) + r")(\s)", re.M)
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return match[1] + REFERENCE_CELLS[match[2]] + match[3]

    Path(path).write_text(pattern.sub(swap, text))
    flops = sum(len(chain) for chain in chains)
    if count != flops:
        raise CheckError(f"the netlist holds {count} scan flops, the chain order {flops}")


def write_loads(path, chains):
    """A pseudo-random state for each capture round, one bit a line, padded to the longest chain."""
    longest = max(len(chain) for chain in chains)
    generator = random.Random(SEED)
    loads = [[[generator.getrandbits(1) for _ in chain] for chain in chains] for _ in CAPTURES]
    lines = []
    for load in loads:
        for bits in load:
            lines += [str(bit) for bit in bits] + ["0"] * (longest - len(bits))
    Path(path).write_text("\n".join(lines) + "\n")
    return loads


def file_list(path, netlist, srams, extra):
    files = [SRAM_MODELS / name for name in SRAM_CORES]
    files += [SRAM_MODELS / f"{master}.v" for master in sorted({master for master, _ in srams})]
    files += CELL_MODELS + [Path(netlist).resolve()] + extra
    missing = [str(item) for item in files if not item.exists()]
    if missing:
        raise CheckError("missing: " + ", ".join(missing))
    Path(path).write_text("\n".join(["+define+FUNCTIONAL", f"+incdir+{path.parent}"] + [str(item) for item in files]) + "\n")


def run(command, log, seconds):
    try:
        result = subprocess.run(command, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {seconds} s, see {log}")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:] if Path(log).exists() else []
        raise CheckError(f"the simulation exited with {result.returncode}, see {log}:\n" + "\n".join(tail))
    return Path(log).read_text().splitlines()


def read_results(path, fields):
    """Rows of round, chain, flop and four-state values as the testbenches wrote them."""
    try:
        rows = [line.split() for line in Path(path).read_text().splitlines()]
    except OSError as error:
        raise CheckError(f"no capture results: {error}")
    results = {}
    for row in rows:
        if len(row) != 3 + fields or not all(word.isdigit() for word in row[:3]):
            raise CheckError(f"{path}: unreadable line: {' '.join(row)}")
        results[tuple(int(word) for word in row[:3])] = row[3:]
    return results


def simulate(args, chains, work):
    text, ports, srams = read_netlist(args.netlist, args.top)
    write_dut(work / "scan_dut.svh", args.top, ports, chains)
    write_memories(work / "scan_memories.svh", srams)
    write_reference_state(work / "reference_state.svh", chains)
    write_reference_netlist(work / "reference_netlist.v", text, chains)
    loads = write_loads(work / "capture_load.mem", chains)
    file_list(work / "scan.f", args.netlist, srams, [SCAN_BENCH])
    file_list(work / "reference.f", work / "reference_netlist.v", srams, [REFERENCE_FLOPS, REFERENCE_BENCH])

    counts = work / "toggles.txt"
    unload = work / "capture_unload.txt"
    reference = work / "capture_reference.txt"
    for stale in (counts, unload, reference):
        stale.unlink(missing_ok=True)
    output = run([args.simulate, str(work / "scan.f"), "scan_tb", str(work / "scan.log"),
                  f"+activity={counts}", f"+load={work / 'capture_load.mem'}", f"+results={unload}"],
                 work / "scan.log", RUN_SECONDS)
    reference_output = run([args.simulate, str(work / "reference.f"), "capture_reference_tb", str(work / "reference.log"),
                            f"+load={work / 'capture_load.mem'}", f"+results={reference}"],
                           work / "reference.log", RUN_SECONDS)
    if "REFERENCE DONE" not in reference_output:
        raise CheckError(f"the reference simulation did not finish, see {work / 'reference.log'}")
    if args.activity:
        write_saif(counts, chains, args.activity)
    return output, loads, read_results(unload, 2), read_results(reference, 1)


def compare(chains, loads, unloaded, reference):
    """Unloaded state against the reference, flop by flop, for each capture round."""
    passed = True
    for round, clock in enumerate(CAPTURES):
        compared = changed = held = unknown = 0
        wrong = []
        for c, chain in enumerate(chains):
            for i, (name, domain) in enumerate(chain):
                key = (round, c, i)
                if key not in unloaded or key not in reference:
                    raise CheckError(f"capture on {clock}: no result for chain {c} flop {i}")
                seen, captured = unloaded[key]
                expected = reference[key][0]
                loaded = str(loads[round][c][i])
                compared += 1
                if seen not in "01" or expected not in "01":
                    unknown += 1
                if expected != loaded:
                    changed += 1
                if domain != clock and seen != loaded:
                    held += 1
                    wrong.append(f"chain {c} flop {i} ({name}, {domain}) changed although {domain} was held: "
                                 f"loaded {loaded}, unloaded {seen}")
                elif seen != expected:
                    wrong.append(f"chain {c} flop {i} ({name}): unloaded {seen}, reference {expected}, "
                                 f"loaded {loaded}, captured {captured}")
        for line in wrong[:8]:
            print(f"scan capture: {clock}: {line}")
        if len(wrong) > 8:
            print(f"scan capture: {clock}: ... {len(wrong) - 8} more")
        if changed == 0:
            print(f"scan capture: {clock}: the capture changed no flop")
        print(f"scan capture: {clock}: {compared} flops compared, {changed} changed by the capture, "
              f"{len(wrong)} mismatches, {held} held flops changed, {unknown} unknown")
        if wrong or unknown or changed == 0:
            passed = False
    return passed


def write_saif(counts, chains, path):
    """SAIF of every flop output, from the toggles that the shift simulation counted."""
    try:
        lines = Path(counts).read_text().splitlines()
        words = lines[0].split()
        cycles, period = int(words[1]), float(words[3])
        rows = [tuple(int(value) for value in line.split()) for line in lines[1:]]
    except (OSError, IndexError, ValueError) as error:
        raise CheckError(f"unreadable toggle counts {counts}: {error}")
    if len(rows) != sum(len(chain) for chain in chains):
        raise CheckError(f"{counts}: {len(rows)} flops counted, the chains hold {sum(len(chain) for chain in chains)}")

    duration = round(cycles * period)
    text = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
            "(TIMESCALE 1 ns)", f"(DURATION {duration})", "(INSTANCE scan_tb", " (INSTANCE dut"]
    for chain, index, toggles, high in rows:
        name = re.sub(r"\\(.)", r"\1", chains[chain][index][0])
        high_ns = round(high * period)
        text.append(f"  (INSTANCE {saif_name(name)} (NET (Q (T0 {duration - high_ns}) (T1 {high_ns}) (TC {toggles}))))")
    text += [" )", ")", ")"]
    Path(path).write_text("\n".join(text) + "\n")


def saif_name(name):
    return re.sub(r"([\[\]\\/ ])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="script that runs the simulator: file list, top, log, plusargs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitch script")
    parser.add_argument("--top", default="mte")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--activity", help="SAIF file for the switching activity of the shift")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        lengths = [len(chain) for chain in chains]
        if min(lengths) == 0:
            raise CheckError(f"an empty chain: lengths {lengths}")
        output, loads, unloaded, reference = simulate(args, chains, work)
    except CheckError as error:
        print(f"scan test: FAIL: {error}")
        return 1

    # Shift
    for line in output:
        misplaced = re.match(r"chain (\d+) flop (\d+) ", line)
        if misplaced:
            line += f" ({chains[int(misplaced[1])][int(misplaced[2])][0]})"
        if line.startswith(("chain ", "SCAN ")):
            print(f"scan shift: {line}")
        elif line.startswith("round "):
            print(f"scan capture: {line}")
    verdicts = [line.strip() for line in output if line.startswith("SCAN ")]
    shifted = verdicts == ["SCAN PASS"]

    # Balance of the lengths the simulation confirmed
    spread = (max(lengths) - min(lengths)) / max(lengths)
    balanced = spread <= BALANCE
    print(f"scan shift: lengths {lengths}, spread {100 * spread:.2f}% against {100 * BALANCE:.0f}%")

    # Capture
    try:
        captured = compare(chains, loads, unloaded, reference)
    except CheckError as error:
        print(f"scan capture: FAIL: {error}")
        captured = False

    if shifted and balanced and captured:
        print("scan test: PASS")
        return 0
    print("scan test: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
