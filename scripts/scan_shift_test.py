#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist against the stitch's chain order."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/scan/scan_tb.sv"
OWN_CELLS = ROOT / "tests/scan/scan_cells.v"

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram/lib"

# Tester connections during shift
CLOCKS = ["clk_core", "clk_ring"]
RESETS = ["rst_core_n", "rst_ring_n"]
CHAINS = 4
BALANCE = 0.05

BUILD_SECONDS = 900
RUN_SECONDS = 300


class CheckError(Exception):
    pass


def read_chains(path):
    """Chain order as the stitch wrote it: flop names from scan_in to scan_out."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the chain order: {error}")
    chains = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 4 and words[0].isdigit() and words[1] == "flop":
            chains.setdefault(int(words[0]), []).append(words[2])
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


def read_ports(netlist, top):
    """Direction and width of each port of the top module."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the netlist: {error}")
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    for name in CLOCKS + RESETS + ["test_mode", "scan_en", "scan_in", "scan_out"]:
        if name not in ports:
            raise CheckError(f"{netlist}: module {top} has no port {name}")
    return ports


def write_include(path, top, ports, chains):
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

    tester = {name: "tester_clock" for name in CLOCKS}
    tester.update({name: "reset_n" for name in RESETS})
    tester.update({"test_mode": "test_mode", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"})
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in tester:
            connections.append(f".{name}({tester[name]})")
        elif direction == "input":
            connections.append(f".{name}({width}'b0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(f"  {item}" for item in connections))
    lines.append(");")
    lines.append("")

    for c, chain in enumerate(chains):
        for i, name in enumerate(chain):
            lines.append(f"assign chain_state[{c}][{i}] = dut.{verilog_name(name)}.Q;")
        if len(chain) < longest:
            lines.append(f"assign chain_state[{c}][MAX_LENGTH-1:{len(chain)}] = '0;")
    Path(path).write_text("\n".join(lines) + "\n")


def cell_models(work, netlist):
    """Standard cells from Liberty, SRAMs as empty shells; the clock gate and the latch are our own."""
    models = work / "cells_liberty.v"
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), re.M)))
    srams = [SRAM_LIBERTY / f"{name}_typ_1p20V_25C.lib" for name in names]
    for liberty in [CELL_LIBERTY] + srams:
        if not liberty.exists():
            raise CheckError(f"no Liberty {liberty}")
    script = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {CELL_LIBERTY}",
              "delete sg13g2_dllrq_1",
              f"write_verilog -noattr {models}",
              "design -reset"]
    for sram in srams:
        script.append(f"read_liberty -lib {sram}")
    script.append(f"write_verilog -noattr -blackboxes {work / 'srams.v'}")
    run(["yosys", "-q", "-p", "; ".join(script)], work / "models.log", 300)
    return [models, work / "srams.v", OWN_CELLS]


def run(command, log, seconds, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {seconds} s, see {log}")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}:\n" + "\n".join(tail))


def simulate(netlist, top, chains, work, activity):
    work.mkdir(parents=True, exist_ok=True)
    ports = read_ports(netlist, top)
    write_include(work / "scan_dut.svh", top, ports, chains)
    models = cell_models(work, netlist)
    build = work / "obj"
    # The model is compiled without optimization: the shift runs in seconds
    # either way, and the build takes a third of the time.
    run(["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_tb",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
         "--Mdir", str(build), f"-I{work}", str(HARNESS), str(netlist), *map(str, models)],
        work / "build.log", BUILD_SECONDS)
    log = work / "shift.log"
    counts = work / "toggles.txt"
    counts.unlink(missing_ok=True)
    run([str(build / "Vscan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7", f"+activity={counts}"],
        log, RUN_SECONDS)
    if activity:
        write_saif(counts, chains, activity)
    return log.read_text().splitlines()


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
        name = re.sub(r"\\(.)", r"\1", chains[chain][index])
        high_ns = round(high * period)
        text.append(f"  (INSTANCE {saif_name(name)} (NET (Q (T0 {duration - high_ns}) (T1 {high_ns}) (TC {toggles}))))")
    text += [" )", ")", ")"]
    Path(path).write_text("\n".join(text) + "\n")


def saif_name(name):
    return re.sub(r"([\[\]\\/ ])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitch script")
    parser.add_argument("--top", default="mte")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--activity", help="SAIF file for the switching activity of the shift")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        lengths = [len(chain) for chain in chains]
        if min(lengths) == 0:
            raise CheckError(f"an empty chain: lengths {lengths}")
        output = simulate(Path(args.netlist), args.top, chains, Path(args.work), args.activity)
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        return 1

    for line in output:
        misplaced = re.match(r"chain (\d+) flop (\d+) ", line)
        if misplaced:
            line += f" ({chains[int(misplaced[1])][int(misplaced[2])]})"
        if line.startswith(("chain ", "SCAN ")):
            print(f"scan shift: {line}")
    verdicts = [line.strip() for line in output if line.startswith("SCAN ")]
    passed = verdicts == ["SCAN PASS"]

    # Balance of the lengths the simulation confirmed
    spread = (max(lengths) - min(lengths)) / max(lengths)
    balanced = spread <= BALANCE
    print(f"scan shift: lengths {lengths}, spread {100 * spread:.2f}% against {100 * BALANCE:.0f}%")

    if passed and balanced:
        print("scan shift: PASS")
        return 0
    print("scan shift: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
