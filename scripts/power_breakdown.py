#!/usr/bin/env python3
"""Sign-off power of a routed layout by class, unit, register group and clock gate."""

import argparse
import collections
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ("registers", "clock tree", "SRAMs", "logic")
OTHER_UNITS = ("synthesis cells", "layout cells")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
MACRO = "RM_IHPSG13_"
REGISTER_CLOCK_PINS = ("CLK", "GATE", "GATE_N")
ENABLED = ("$_DFFE_", "$_SDFFE_")
ACTIVITY = re.compile(r'set "::so::activity\(((?:[^\\"]|\\.)+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", re.M)


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def lines_of(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as stream:
        return stream.read().splitlines()


def read_instances(path):
    lines = lines_of(path)
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields where {len(HEADER)} are expected")
        try:
            figures = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], *figures)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    skipped = []
    depth = 0
    for number, line in enumerate(lines_of(path), 1):
        text = line.strip()

        # Sign-off ends the file with the loop that applies the array, which holds no figures.
        if depth or text.startswith("foreach "):
            depth += text.count("{") - text.count("}") - text.count("\\{") + text.count("\\}")
            skipped.append(number)
            continue
        if not text or text.startswith("#"):
            continue
        match = ACTIVITY.match(text)
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: cannot parse: {text[:100]}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if depth:
        fail(f"{path}:{skipped[0]}: the loop is never closed")
    if not activity:
        fail(f"{path}: no activity")
    return activity, skipped


def read_netlist(path):
    text = "\n".join(lines_of(path))
    ports = set(PORT.findall(text))
    cells = {}
    pins = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell != "module":
            connections = {pin: net.lstrip("\\") for pin, net in PIN.findall(body) if net and net[0] != "{"}
            cells[name.lstrip("\\")], pins[name.lstrip("\\")] = cell, connections
    if not cells:
        fail(f"{path}: no cell instances found")
    return ports, cells, pins


def read_def_components(path):
    text = "\n".join(lines_of(path))
    section = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
    return {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+)", section, re.M)}


def trace_clocks(ports, cells, pins, clocks):
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))

    # Forward from each clock port through buffers, inverters and clock gates
    source = {}
    stack = []
    for clock in clocks:
        if clock not in ports:
            fail(f"clock {clock} is not a port of the netlist")
        stack.append((clock, clock, None, None))
    while stack:
        net, clock, gate, feeder = stack.pop()
        if net is None or net in source:
            continue
        source[net] = (clock, gate, feeder)
        for name, pin in loads[net]:
            if BUFFER.match(cells[name]) and pin == "A":
                stack.append((pins[name].get("X") or pins[name].get("Y"), clock, gate, name))
            elif cells[name] == CLOCK_GATE and pin == "CLK":
                stack.append((pins[name].get("GCLK"), clock, name, name))

    # Back from register and macro clock pins, so that the tree holds only cells that drive them
    sinks = {}
    tree = set()
    for name, cell in cells.items():
        if REGISTER.match(cell):
            nets = [pins[name].get(pin) for pin in REGISTER_CLOCK_PINS]
        elif cell.startswith(MACRO):
            nets = [net for pin, net in pins[name].items() if pin.endswith("CLK")]
        else:
            continue
        for net in (net for net in nets if net in source):
            if REGISTER.match(cell):
                sinks[name] = source[net][:2]
            feeder = source[net][2]
            while feeder and feeder not in tree:
                tree.add(feeder)
                feeder = source[pins[feeder].get("A") or pins[feeder]["CLK"]][2]
    return sinks, tree, source


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    return OTHER_UNITS[0] if re.fullmatch(r"_\d+_", name) else OTHER_UNITS[1]


def table(header, rows):
    text = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    lines = []
    for row in text:
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return [lines[0], "-" * max(len(line) for line in lines)] + lines[1:] + [""]


def mw(watts):
    return f"{watts * 1e3:.2f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of a routed layout down.")
    parser.add_argument("--instances", required=True, metavar="TSV", help="sign-off power table")
    parser.add_argument("--activity", required=True, metavar="TCL", help="sign-off activity annotation")
    parser.add_argument("--netlist", required=True, metavar="VERILOG", help="final netlist")
    parser.add_argument("--def", dest="layout", metavar="DEF", help="final DEF, for cells that the netlist leaves out")
    parser.add_argument("--clock", required=True, action="append", metavar="NAME=PERIOD_NS")
    parser.add_argument("--run", required=True, metavar="NAME")
    parser.add_argument("--out", required=True, metavar="FILE")
    parser.add_argument("--quiet-share", type=float, default=0.01, metavar="SHARE",
                        help="Q toggles a clock cycle below which a register is quiet (default 0.01)")
    arguments = parser.parse_args()

    periods = {}
    for option in arguments.clock:
        name, _, period = option.partition("=")
        try:
            periods[name] = float(period) * 1e-9
        except ValueError:
            fail(f"--clock {option}: expected NAME=PERIOD_NS")

    rows = read_instances(arguments.instances)
    activity, skipped = read_activity(arguments.activity)
    ports, cells, pins = read_netlist(arguments.netlist)

    # Table against layout
    physical = read_def_components(arguments.layout) if arguments.layout else set()
    for name, (cell, *_) in rows.items():
        if name in cells and cells[name] != cell:
            fail(f"{arguments.instances}: {name} is {cell} in the table and {cells[name]} in the netlist")
        if name not in cells and name not in physical:
            where = "the netlist or the DEF" if arguments.layout else "the netlist (fill, tap and antenna cells need --def)"
            fail(f"{arguments.instances}: instance {name} ({cell}) is not in {where}")
    for name in cells:
        if name not in rows:
            fail(f"{arguments.netlist}: instance {name} has no row in {arguments.instances}")

    # Classes and units
    sinks, tree, source = trace_clocks(ports, cells, pins, periods)
    kind = {}
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, *figures) in rows.items():
        if REGISTER.match(cell):
            kind[name] = "registers"
        elif cell.startswith(MACRO):
            kind[name] = "SRAMs"
        else:
            kind[name] = "clock tree" if name in tree else "logic"
        by_class[kind[name]][0] += 1
        for index, value in enumerate(figures, 1):
            by_class[kind[name]][index] += value
            by_class["total"][index] += value
        by_unit[unit_of(name)][kind[name]] += figures[3]
    total = by_class["total"][4]
    by_class["total"][0] = len(rows)
    if abs(sum(by_class[name][4] for name in CLASSES) - total) > 1e-9 * abs(total):
        fail(f"the classes do not add up to the {mw(total)} mW of {arguments.instances}")

    # Register groups
    groups = collections.defaultdict(lambda: [0, 0.0])
    unclocked = []
    no_activity = []
    for name in (name for name in rows if kind[name] == "registers"):
        if name not in sinks:
            unclocked.append(name)
            continue
        clock, gate = sinks[name]
        enabled = "enabled" if any(mark in name for mark in ENABLED) else "free-running"
        output = activity.get(f"{name}.Q") or activity.get(f"{name}.Q_N")
        if output is None:
            no_activity.append(name)
            state = "no activity"
        else:
            state = "quiet" if output[0] * periods[clock] < arguments.quiet_share else "busy"
        path = "gated" if gate else "ungated"
        keys = [(clock, enabled, state, path), (clock, enabled, state, "all")]
        if enabled == "enabled":
            keys += [(clock, unit_of(name), path), (clock, "total", path)]
        for key in keys:
            groups[key][0] += 1
            groups[key][1] += rows[name][4]

    head = f"Power breakdown of run {arguments.run}"
    report = [head, "=" * len(head), "", "Written by scripts/power_breakdown.py (make power-report) from:", "",
              f"instances {arguments.instances}", f"activity {arguments.activity}", f"netlist {arguments.netlist}"]
    if arguments.layout:
        report.append(f"DEF {arguments.layout}")
    report += [", ".join(f"{name} {period * 1e9:g} ns" for name, period in periods.items())
               + f", quiet below {arguments.quiet_share:g} Q transitions a cycle", ""]

    report += ["1. Total and class", ""]
    report += table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"],
                    [[name, by_class[name][0]] + [mw(value) for value in by_class[name][1:]]
                     for name in CLASSES + ("total",)])

    # Clock tree above the gates, the gates, and the branches behind them
    parts = collections.defaultdict(lambda: [0, 0.0])
    for name in tree:
        if cells[name] == CLOCK_GATE:
            part = "clock gates"
        elif source.get(pins[name].get("A"), (None, None))[1]:
            part = "behind the gates"
        else:
            part = "above the gates"
        parts[part][0] += 1
        parts[part][1] += rows[name][4]
    report += ["Clock tree by part", ""]
    report += table(["part", "cells", "total mW"],
                    [[part, parts[part][0], mw(parts[part][1])]
                     for part in ("above the gates", "clock gates", "behind the gates")])

    report += ["2. Unit (mW)", ""]
    units = sorted(by_unit, key=lambda unit: (unit in OTHER_UNITS, -sum(by_unit[unit].values())))
    unit_rows = [[unit] + [mw(by_unit[unit][name]) for name in CLASSES] + [mw(sum(by_unit[unit].values()))]
                 for unit in units]
    report += table(["unit"] + list(CLASSES) + ["total"],
                    unit_rows + [["total"] + [mw(by_class[name][4]) for name in CLASSES] + [mw(total)]])

    report += ["3. Registers by clock, load enable and Q activity", ""]
    group_rows = []
    for clock in periods:
        if not any(key[0] == clock for key in groups):
            group_rows.append([clock, "no registers"] + [""] * 8)
        for enabled in ("enabled", "free-running"):
            for state in ("quiet", "busy", "no activity"):
                ungated, gated, both = (groups[(clock, enabled, state, path)] for path in ("ungated", "gated", "all"))
                if both[0]:
                    group_rows.append([clock, enabled, state, ungated[0], mw(ungated[1]), gated[0], mw(gated[1]),
                                       both[0], mw(both[1]), uw(both[1] / both[0])])
    report += table(["clock", "enable", "activity", "ungated", "mW", "gated", "mW", "all", "mW", "uW each"],
                    group_rows)
    if unclocked:
        report += [f"{len(unclocked)} registers reach no clock port"
                   f" ({mw(sum(rows[name][4] for name in unclocked))} mW), for example {unclocked[0]}", ""]
    if no_activity:
        report += [f"{len(no_activity)} registers have no activity on Q, for example {no_activity[0]}", ""]

    report += ["4. Enabled registers by unit", ""]
    enabled_rows = []
    for clock in periods:
        names = {key[1] for key in groups if len(key) == 3 and key[0] == clock} - {"total"}
        power = {unit: groups[(clock, unit, "ungated")][1] + groups[(clock, unit, "gated")][1] for unit in names}
        for unit in sorted(names, key=lambda unit: (unit in OTHER_UNITS, -power[unit])) + ["total"]:
            ungated, gated = groups[(clock, unit, "ungated")], groups[(clock, unit, "gated")]
            enabled_rows.append([clock, unit, ungated[0], mw(ungated[1]), gated[0], mw(gated[1])])
    report += table(["clock", "unit", "ungated", "mW", "gated", "mW"], enabled_rows)

    report += ["5. Clock gates", ""]
    gates = sorted(name for name, cell in cells.items() if cell == CLOCK_GATE)
    behind = collections.Counter(gate for clock, gate in sinks.values() if gate)
    duties = [activity.get(f"{gate}.GATE") for gate in gates]
    report += table(["clock gate", "registers", "uW", "enable duty"],
                    [[gate, behind[gate], uw(rows[gate][4]), f"{duty[1]:.4f}" if duty else "n/a"]
                     for gate, duty in zip(gates, duties)])
    gated = sum(behind.values())
    registers = by_class["registers"][0]
    share = f"{100 * gated / registers:.1f}%" if registers else "n/a"
    report.append(f"{len(gates)} clock gates, {gated} registers behind them ({share} of {registers}),"
                  f" {uw(sum(rows[gate][4] for gate in gates))} uW in the gates")
    if None in duties:
        report.append(f"{duties.count(None)} clock gates have no activity on GATE")

    report += ["", "6. Inputs read", ""]
    report.append(f"{len(rows)} table rows, {len(cells)} in the netlist"
                  + (f" and {len(rows) - len(cells)} more in the DEF" if arguments.layout else ""))
    report.append(f"{len(activity)} pins and ports annotated, no unparsed line")
    if skipped:
        report.append(f"activity lines {skipped[0]} to {skipped[-1]} apply the annotation and hold no figures")

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print(f"power_breakdown: {arguments.out}: {mw(total)} mW")


if __name__ == "__main__":
    main()
