#!/usr/bin/env python3
"""Cells and area of a routed layout by class, and what its hold cells, repair buffers and tie cells serve."""

import argparse
import collections
import os
import re
import statistics
import sys

CLASSES = (
    ("logic", "logic from synthesis"),
    ("clock", "clock tree buffers"),
    ("gate", "clock gates"),
    ("hold", "hold cells"),
    ("repair", "setup and electrical buffers"),
    ("port", "port buffers"),
    ("tie", "ties"),
    ("antenna", "antenna diodes"),
    ("lockup", "scan lockup latches"),
    ("spare", "spare cells"),
    ("other", "other"),
)
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "fanout", "load_slew", "max_", "buffer", "gain")
CLOCK_PREFIXES = ("clkbuf", "clkload", "clk_ring_pad", "cts", "clock_skew_delay")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")

# Flow stages: the label of each cell table, and the stage log that tells
# what its repair did
STAGE_NAMES = {
    "2_floorplan": "floorplan repair",
    "3_3_place_gp": "timing-driven global placement",
    "3_4_place_resized": "placement repair",
    "3_place": "detailed placement",
    "4_cts": "clock tree and post-CTS repair",
    "5_1_grt": "global route repair",
    "5_2_route": "detailed route repair",
    "6_final": "finish",
}
STAGE_LOGS = {
    "2_floorplan": "2_1_floorplan",
    "3_3_place_gp": "3_3_place_gp",
    "3_4_place_resized": "3_4_place_resized",
    "4_cts": "4_1_cts",
    "5_1_grt": "5_1_grt",
    "5_2_route": "5_2_route",
}
REPAIR_LINES = re.compile(r"\b(Inserted|Removed) \d+ buffers\b|\bFound \d+ (slew|fanout|capacitance) violations"
                          r"|delta area")
TIE_LINES = re.compile(r"\b(Inserted|Removed) \d+ tie\b")
HOLD_LINES = re.compile(r"\bInserted \d+ hold buffers")
DELTA_AREA = re.compile(r"repair_design delta area")
MESSAGE_TAG = re.compile(r"^\[\w+ [A-Z]+-\d+\]\s*")

# Limits of the grade and the library
FANOUT_LIMIT = 8
SLEW_LIMIT = 0.8
REPAIR_SLEW_MARGIN = 0.2
NEAR_SLACK = 0.5
SLACK_AGREEMENT = 0.01


class ReportError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def number(path, line_number, text):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}:{line_number}: not a number: {text}")


# Structural Verilog

TOKEN = re.compile(r"""\s*(?:
      (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<index>\[\s*\d+\s*(?::\s*\d+\s*)?\])
    | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<mark>[().,{};])
    )""", re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.connections = {}
        self.inputs = set()
        self.outputs = set()
        self.plain_dollar = 0
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.text = text
        self.tokens = self.tokenize(text)
        self.position = 0
        self.parse()
        if not self.cells:
            raise ReportError(f"{path}: no cell instance found")

    def tokenize(self, text):
        tokens = []
        position = 0
        end = len(text.rstrip())
        while position < end:
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                raise ReportError(f"{self.path}:{text.count(chr(10), 0, position) + 1}: unparsed text: "
                                  f"{text[position:position + 60].strip()}")
            kind = match.lastgroup
            tokens.append((kind, match.group(kind), match.start(kind)))
            position = match.end()
        return tokens

    def fail(self, what):
        at = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, at) + 1
        raise ReportError(f"{self.path}:{line}: unparsed line, {what}: "
                          f"{self.text[at:self.text.find(chr(10), at)].strip()[:80]}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends inside a statement")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "name":
            return value
        self.fail("expected a name")

    def net(self):
        kind, value, _ = self.peek()
        if kind == "constant":
            self.position += 1
            return None
        name = self.identifier()
        if self.peek()[0] == "index":
            name += self.take()[1].replace(" ", "")
        return bare(name)

    def parse(self):
        while self.position < len(self.tokens):
            kind, value, _ = self.peek()
            if kind != "name":
                self.fail("expected a statement")
            if value == "module" or value == "wire":
                self.skip_statement()
            elif value == "endmodule":
                self.position += 1
            elif value in ("input", "output", "inout"):
                self.position += 1
                bits = [None]
                if self.peek()[0] == "index":
                    bounds = [int(part) for part in self.take()[1].strip("[]").split(":")]
                    low, high = min(bounds), max(bounds)
                    bits = list(range(low, high + 1))
                while True:
                    name = bare(self.identifier())
                    names = [name] if bits == [None] else [f"{name}[{bit}]" for bit in bits]
                    (self.inputs if value == "input" else self.outputs).update(names)
                    if self.take("mark")[1] == ";":
                        break
            elif value in ("assign", "reg", "always", "initial", "supply0", "supply1", "tri"):
                self.fail(f"'{value}' is not read here")
            else:
                self.instance()

    def instance(self):
        master = self.take("name")[1]
        kind, value, _ = self.peek()
        name = self.identifier()
        if kind == "name" and "$" in value:
            self.plain_dollar += 1
        name = bare(name)
        if name in self.cells:
            self.fail(f"instance {name} appears twice")
        self.take("mark", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")[1]
            self.take("mark", "(")
            if self.peek()[1] == "{":
                self.position += 1
                nets = []
                while True:
                    nets.append(self.net())
                    if self.take("mark")[1] == "}":
                        break
                pins[pin] = nets
            elif self.peek()[1] == ")":
                pins[pin] = None
            else:
                pins[pin] = self.net()
            self.take("mark", ")")
            if self.peek()[1] == ",":
                self.position += 1
        self.take("mark", ")")
        self.take("mark", ";")
        self.cells[name] = master
        self.connections[name] = pins


class Connectivity:
    """Drivers and loads of every net of the final netlist, from the pin directions of the layout."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, master in netlist.cells.items():
            pins = directions.get(master)
            if pins is None:
                raise ReportError(f"no pin directions for {master} ({name}) in the layout table")
            for pin, nets in netlist.connections[name].items():
                if nets is None:
                    continue
                if isinstance(nets, list):
                    width = len(nets)
                    bits = [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]
                else:
                    bits = [(pin, nets)]
                for bit, net in bits:
                    if bit not in pins:
                        raise ReportError(f"{netlist.path}: {name} ({master}) has no pin {bit}")
                    if net is None:
                        continue
                    self.pin_net[name, bit] = net
                    if pins[bit] == "OUTPUT":
                        if net in self.driver:
                            raise ReportError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
        for port in netlist.inputs:
            if port in self.driver:
                raise ReportError(f"{netlist.path}: input port {port} is driven inside")
            self.driver[port] = ("port", port)
        for port in netlist.outputs:
            self.loads[port].append(("port", port))
        self.directions = directions

    def load_count(self, net):
        return len(self.loads.get(net, ()))

    def input_net(self, name):
        master = self.netlist.cells[name]
        for pin, direction in self.directions[master].items():
            if direction == "INPUT" and (name, pin) in self.pin_net:
                return self.pin_net[name, pin]
        return None

    def output_net(self, name):
        master = self.netlist.cells[name]
        for pin, direction in self.directions[master].items():
            if direction == "OUTPUT" and (name, pin) in self.pin_net:
                return self.pin_net[name, pin]
        return None

    def source(self, net):
        """The first driver behind a chain of repeaters: (instance, pin), ("port", name) or None."""
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver
            if not REPEATER.match(self.netlist.cells[driver[0]]):
                return driver
            net = self.input_net(driver[0])
        raise ReportError(f"repeater chain does not end behind net {net}")


# Tables of the flow and of the layout sessions

def read_cell_list(path):
    masters = {}
    cells = {}
    ended = None
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "master" and len(fields) == 4:
            masters[fields[1]] = (number(path, line_number, fields[2]), fields[3])
        elif fields[0] == "inst" and len(fields) == 3:
            cells[bare(fields[1])] = fields[2]
        elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            ended = int(fields[1])
        else:
            raise ReportError(f"{path}:{line_number}: unparsed line: {line[:80]}")
    if ended is None or ended != len(cells):
        raise ReportError(f"{path}: the cell table is cut short")
    return masters, cells


def read_hold(path):
    lines = read_lines(path)
    if not lines or lines[-1].split("\t")[0] != "end":
        raise ReportError(f"{path}: the hold table is cut short")
    cells = {}
    paths = {}
    unchecked = set()
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) >= 6 and len(fields) % 2 == 0:
            cells[bare(fields[1])] = (fields[2], fields[3], list(zip(fields[4::2], fields[5::2])))
        elif fields[0] == "path" and len(fields) == 9:
            pin, slack, start, launch, capture, library, delay, end = fields[1:]
            for value in (launch, capture, library):
                if value != "-":
                    number(path, line_number, value)
            paths[pin] = dict(slack=number(path, line_number, slack), delay=number(path, line_number, delay),
                              start=start, end=end)
        elif fields[0] == "unchecked" and len(fields) == 2:
            unchecked.add(fields[1])
        elif not (fields[0] == "end" and len(fields) == 2 and line_number == len(lines)):
            raise ReportError(f"{path}:{line_number}: unparsed line: {line[:80]}")
    if not cells:
        raise ReportError(f"{path}: no hold cell")
    return cells, paths, unchecked


REPEATER_FIELDS = ("name", "master", "slack", "driver", "driver_master", "driver_resistance", "in_cap",
                   "in_wire_cap", "pin_cap", "out_cap", "out_wire_cap", "resistance", "out_slew", "in_length",
                   "out_length", "span")
REPEATER_NUMBERS = ("in_cap", "in_wire_cap", "pin_cap", "out_cap", "out_wire_cap", "resistance", "out_slew",
                    "in_length", "out_length", "span")


def read_buffer_table(path):
    directions = collections.defaultdict(dict)
    repeaters = {}
    ties = collections.defaultdict(list)
    ended = None
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "pin" and len(fields) == 4:
            directions[fields[1]][fields[2]] = fields[3]
        elif fields[0] == "repeater" and len(fields) == len(REPEATER_FIELDS) + 1:
            row = dict(zip(REPEATER_FIELDS, fields[1:]))
            for key in REPEATER_NUMBERS:
                row[key] = number(path, line_number, row[key])
            row["slack"] = None if row["slack"] == "none" else number(path, line_number, row["slack"])
            row["driver_resistance"] = (None if row["driver_resistance"] == "-"
                                        else number(path, line_number, row["driver_resistance"]))
            repeaters[bare(row["name"])] = row
        elif fields[0] == "tie" and len(fields) == 4 and fields[2:] == ["-", "-"]:
            ties[bare(fields[1])] = []
        elif fields[0] == "tie" and len(fields) == 4:
            ties[bare(fields[1])].append((bare(fields[2]), number(path, line_number, fields[3])))
        elif fields[0] == "end" and len(fields) == 3:
            ended = (int(fields[1]), int(fields[2]))
        else:
            raise ReportError(f"{path}:{line_number}: unparsed line: {line[:80]}")
    if ended is None or ended != (len(repeaters), len(ties)):
        raise ReportError(f"{path}: the buffer table is cut short")
    return directions, repeaters, ties


def read_growth(path):
    text = "\n".join(read_lines(path))
    synthesized = re.search(r"Synthesized standard cells: ([\d,]+) \(([\d,]+) um2\)", text)
    routed = re.search(r"routed, without taps, fill and macros: ([\d,]+) \(([\d,]+) um2\)", text)
    if not synthesized or not routed:
        raise ReportError(f"{path}: no synthesized or routed total found")
    return [int(value.replace(",", "")) for value in synthesized.groups() + routed.groups()]


def read_worst_setup(path):
    slacks = [float(match) for match in
              re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", "\n".join(read_lines(path)), re.M)]
    if not slacks:
        raise ReportError(f"{path}: no slack found")
    return min(slacks)


def read_logs(paths):
    logs = {}
    for path in paths:
        stem = os.path.basename(path)
        if not stem.endswith(".log"):
            raise ReportError(f"{path}: a flow log must be named STAGE.log")
        logs[stem[:-4]] = read_lines(path)
    return logs


def log_evidence(lines, pattern):
    """Lines of a stage log that match, each timing-driven repair with the overflow of the iteration before it."""
    found = []
    overflow = None
    for line in lines:
        row = re.match(r"^\s*\d+ \|\s+([\d.]+) \|", line)
        if row:
            overflow = row.group(1)
        if pattern.search(line):
            text = MESSAGE_TAG.sub("", line.strip())
            if DELTA_AREA.search(line):
                text += f" at overflow {overflow if overflow else 'unknown'}"
            found.append(text)
    return found


# Text

def table_text(header, rows, widths):
    def line(cells):
        return "  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return [line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def types_text(masters):
    counts = collections.Counter(master.replace("sg13g2_", "") for master in masters)
    return " ".join(f"{master} {count}" for master, count in sorted(counts.items()))


# Classes

def classify(name, master, kind, synthesized):
    if kind == "BLOCK":
        return "macro"
    if name.startswith("FILLER") or master.startswith("sg13g2_fill") or kind.startswith("CORE_SPACER"):
        return "fill"
    if name.startswith("TAP") or kind == "CORE_WELLTAP":
        return "tap"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("ANTENNA") or kind == "CORE_ANTENNACELL":
        return "antenna"
    if master.startswith("sg13g2_slgcp"):
        return "gate"
    if TIE.match(master):
        return "tie"
    if name.startswith("scan_lockup") and master.startswith("sg13g2_dll"):
        return "lockup"
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold"
    if name.startswith(CLOCK_PREFIXES) and REPEATER.match(master):
        return "clock"
    if name.startswith(("input", "output")) and REPEATER.match(master):
        return "port"
    if name.startswith(REPAIR_PREFIXES) and REPEATER.match(master):
        return "repair"
    if name in synthesized:
        return "logic"
    return "other"


def class_section(final, synth, final_table, masters, growth, connectivity, run):
    _, final_cells = final_table
    # the netlist leaves out cells without logic, spare antenna diodes among them
    physical = {name: master for name, master in final_cells.items()
                if classify(name, master, masters[master][1], {}) in ("tap", "fill", "antenna")
                or masters[master][1] == "CORE_ANTENNACELL"}
    logical = {name: master for name, master in final_cells.items() if name not in physical}
    if logical != final.cells:
        missing = sorted(set(logical) ^ set(final.cells))[:3]
        changed = sorted(name for name in set(logical) & set(final.cells) if logical[name] != final.cells[name])[:3]
        raise ReportError(f"the final netlist and the final cell table differ: {missing or changed}")

    classes = {}
    for name, master in final_cells.items():
        classes[name] = classify(name, master, masters[master][1], synth.cells)

    # A tie cell that holds only spare pins is spare too, and so is a clock
    # buffer that the tree builder put behind a spare clock gate
    changed = True
    while changed:
        changed = False
        for name, kind in list(classes.items()):
            if kind not in ("tie", "clock"):
                continue
            net = connectivity.output_net(name)
            loads = connectivity.loads.get(net, []) if net else []
            if loads and all(load != "port" and classes.get(load) == "spare" for load, _ in loads):
                classes[name] = "spare"
                changed = True

    counts = collections.Counter()
    areas = collections.Counter()
    added = collections.Counter()
    for name, kind in classes.items():
        counts[kind] += 1
        areas[kind] += masters[final_cells[name]][0]
        if name not in synth.cells:
            added[kind] += 1
    synth_counts = collections.Counter()
    synth_areas = collections.Counter()
    for name, master in synth.cells.items():
        if master not in masters:
            raise ReportError(f"no area for the synthesized master {master}")
        kind = classify(name, master, masters[master][1], synth.cells)
        synth_counts[kind] += 1
        synth_areas[kind] += masters[master][0]

    total = sum(counts[kind] for kind, _ in CLASSES)
    area = sum(areas[kind] for kind, _ in CLASSES)
    synth_total = sum(synth_counts[kind] for kind, _ in CLASSES)
    synth_area = sum(synth_areas[kind] for kind, _ in CLASSES)
    growth_synth, growth_synth_area, growth_total, growth_area = growth
    if total != growth_total or round(area) != growth_area:
        raise ReportError(f"the classes add up to {total:,} cells and {area:,.1f} um2, but the cell growth report "
                          f"states {growth_total:,} cells and {growth_area:,} um2")

    rows = []
    for kind, label in CLASSES:
        if kind == "other" and not counts[kind]:
            continue
        rows.append([label, f"{counts[kind]:,}", f"{areas[kind]:,.0f}", f"{areas[kind] / area:.1%}",
                     f"{synth_counts[kind]:,}", f"{counts[kind] - synth_counts[kind]:+,}",
                     f"{areas[kind] - synth_areas[kind]:+,.0f}"])
    rows.append(["total", f"{total:,}", f"{area:,.0f}", "100.0%", f"{synth_total:,}",
                 f"{total - synth_total:+,}", f"{area - synth_area:+,.0f}"])
    lines = [f"Cells and area of the routed layout{run} by class, without taps, fill and macros", ""]
    lines += table_text(["class", "cells", "um2", "area", "synthesized", "change", "change um2"], rows,
                        [28, 7, 9, 6, 11, 8, 10])
    lines += ["", f"Without the spare cells: {total - counts['spare']:,} cells and {area - areas['spare']:,.0f} um2."]
    lines += ["", f"The totals equal those of the cell growth report ({growth_total:,} cells, {growth_area:,} um2). "
              f"Macros: {counts['macro']}; fill: {counts['fill']:,}; taps: {counts['tap']}; "
              f"antenna diodes are in the cell tables only, not in the netlist."]
    if synth_total != growth_synth:
        note = (f"The cell growth report counts {growth_synth:,} synthesized cells ({growth_synth_area:,} um2) where "
                f"the synthesized netlist holds {synth_total:,} ({synth_area:,.0f} um2)")
        if synth_total - growth_synth == synth.plain_dollar:
            note += (f": its {synth.plain_dollar:,} instances with a '$' in an unescaped name (clock gates such as "
                     f"clockgate$_1) escape that report's name pattern, so its growth of "
                     f"{growth_total - growth_synth:,} cells counts them as added in floorplan. The growth from "
                     f"synthesis is {total - synth_total:,} cells.")
        else:
            note += "."
        lines.append(note)
    if counts["other"]:
        examples = [f"{name} ({final_cells[name]})" for name, kind in classes.items() if kind == "other"][:5]
        lines.append(f"unclassified: {', '.join(examples)}")
    return lines, classes


# Hold cells

HOLD_CLASSES = (
    ("sram", "SRAM inputs"),
    ("leaf", "scan hops, one clock leaf"),
    ("gate", "scan hops, one gate, two leaves"),
    ("cross", "scan hops, two gates"),
    ("flop", "functional, flop D"),
    ("port", "functional, ports"),
    ("other", "functional, other pins"),
)


class ClockTree:
    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.cells = connectivity.netlist.cells
        self.gates = {}

    def clock_pin(self, name):
        master = self.cells.get(name, "")
        pins = self.connectivity.directions.get(master, {})
        if master.startswith("sg13g2_slgcp"):
            return None
        for pin in ("CLK", "GATE_N", "GATE"):
            if pin in pins and (name, pin) in self.connectivity.pin_net:
                return pin
        return None

    def leaf(self, name):
        pin = self.clock_pin(name)
        return None if pin is None else self.connectivity.pin_net[name, pin]

    def gate(self, leaf):
        """The first clock gate above a leaf net, or the root of a free-running tree."""
        if leaf not in self.gates:
            net = leaf
            found = None
            for _ in range(100):
                driver = self.connectivity.driver.get(net)
                if driver is None:
                    found = ("free", net)
                elif driver[0] == "port":
                    found = ("free", driver[1])
                elif self.cells[driver[0]].startswith("sg13g2_slgcp"):
                    found = ("gate", driver[0])
                elif REPEATER.match(self.cells[driver[0]]):
                    net = self.connectivity.input_net(driver[0])
                    continue
                else:
                    found = ("free", f"cell {driver[0]}")
                break
            if found is None:
                raise ReportError(f"clock network above {leaf} does not end")
            self.gates[leaf] = found
        return self.gates[leaf]


def hold_section(modes, classes, final_cells, masters, connectivity, logs, margins):
    hold_names = {name for name, kind in classes.items() if kind == "hold"}
    cells = modes[0][1][0]
    for mode, (mode_cells, _, _) in modes:
        if set(mode_cells) != hold_names:
            extra = sorted(set(mode_cells) ^ hold_names)[:3]
            raise ReportError(f"the hold table of {mode} and the hold cells of the netlist differ: {extra}")
    bare_slack = {}
    slack = {}
    start = {}
    end = {}
    for mode, (_, paths, _) in modes:
        for pin, path in paths.items():
            pin = bare(pin)
            value = path["slack"] - path["delay"]
            slack[pin] = min(slack.get(pin, path["slack"]), path["slack"])
            if pin not in bare_slack or value < bare_slack[pin]:
                bare_slack[pin] = value
                start[pin] = path["start"]
                end[pin] = bare(path["end"])
    unchecked = set.intersection(*({bare(pin) for pin in modes_unchecked} for _, (_, _, modes_unchecked) in modes))

    tree = ClockTree(connectivity)
    walks = collections.Counter()
    crossings = collections.Counter()

    def scan_class(launch_cell, capture_cell):
        launch = tree.leaf(launch_cell)
        capture = tree.leaf(capture_cell)
        if launch is None or capture is None:
            walks["scan hops from a cell with no clock pin, counted as other pins"] += 1
            return "other"
        if launch == capture:
            return "leaf"
        launch_gate = tree.gate(launch)
        capture_gate = tree.gate(capture)
        if launch_gate == capture_gate:
            return "gate"
        sides = sorted((launch_gate[0], capture_gate[0]))
        crossings[{"free,free": "two free-running trees", "free,gate": "a gate and a free-running tree",
                   "gate,gate": "two gates"}[",".join(sides)]] += 1
        return "cross"

    # A pin in front of logic takes the class of the worst hold path through it.
    def endpoint_class(kind, pin):
        if kind == "sram":
            return "sram"
        if kind == "port":
            return "port"
        name, _, pin_name = pin.rpartition("/")
        if pin_name == "SCD":
            source = connectivity.source(connectivity.pin_net.get((name, "SCD")))
            if source is None or source[0] == "port":
                walks["scan hops from the scan_in port, counted as ports"] += 1
                return "port"
            return scan_class(source[0], name)
        if pin_name == "D" and tree.leaf(name) is not None:
            return "port" if "/" not in start.get(pin, "/") else "flop"
        path_end = end.get(pin, pin)
        if path_end == pin:
            return "other"
        end_cell, _, end_pin = path_end.rpartition("/")
        if masters.get(final_cells.get(end_cell), (0, ""))[1] == "BLOCK":
            return "sram"
        launch_cell = start.get(pin, "").rpartition("/")[0]
        if end_pin == "SCD" and launch_cell in final_cells:
            return scan_class(launch_cell, end_cell)
        if end_pin == "D" and tree.leaf(end_cell) is not None:
            return "flop" if launch_cell in final_cells else "port"
        return "other"

    order = [kind for kind, _ in HOLD_CLASSES]
    endpoint_classes = {}
    cell_class = {}
    for name, (master, source, ends) in cells.items():
        ranked = []
        for kind, pin in ends:
            pin = bare(pin)
            if pin not in endpoint_classes:
                endpoint_classes[pin] = endpoint_class(kind, pin)
            ranked.append((bare_slack.get(pin, float("inf")), order.index(endpoint_classes[pin]), pin))
        cell_class[name] = endpoint_classes[min(ranked)[2]]

    rows = []
    for kind, label in HOLD_CLASSES:
        members = [name for name, group in cell_class.items() if group == kind]
        ends = [pin for pin, group in endpoint_classes.items() if group == kind]
        timed = [bare_slack[pin] for pin in ends if pin in bare_slack]
        area = sum(masters[final_cells[name]][0] for name in members)
        below = [f"{sum(1 for value in timed if value < floor):,}" for floor in [0.0] + margins]
        rows.append([label, f"{len(ends):,}", f"{len(timed):,}", f"{len(members):,}",
                     f"{len(members) / len(ends):.2f}" if ends else "-", f"{area:,.0f}",
                     f"{statistics.mean(timed):+.3f}" if timed else "-", f"{min(timed):+.3f}" if timed else "-",
                     f"{min(slack[pin] for pin in ends if pin in slack):.3f}" if timed else "-"] + below
                    + [types_text(final_cells[name] for name in members)])
    total_area = sum(masters[final_cells[name]][0] for name in cell_class)
    lines = [f"Hold cells by path class ({len(cell_class):,} cells, {total_area:,.0f} um2; fast corner, func and "
             f"shift modes)", "",
             "Bare slack is the worst hold slack of an endpoint over both modes less the delay of the hold cells "
             "on that path, ns. A cell counts in the class of its endpoint with the lowest bare slack. A flop's leaf "
             "is the net on its clock pin, and its gate is the first clock gate above that leaf in the netlist "
             "(a free-running tree counts as one gate per clock port). Slack is the worst with the hold cells; "
             "the counts below 0 and below each repair margin are of timed endpoints by bare slack.", ""]
    lines += table_text(["class", "endpoints", "timed", "cells", "per end", "um2", "bare mean", "bare worst",
                         "slack", "below 0"] + [f"below {margin}" for margin in margins] + ["cell types"], rows,
                        [31, 9, 6, 6, 7, 7, 9, 10, 6, 7] + [10] * len(margins) + [0])
    lines.append("")
    lines.append("scan hop endpoints across two gates: " + ", ".join(
        f"{count:,} between {what}" for what, count in crossings.most_common()))
    for what, count in sorted(walks.items()):
        lines.append(f"{what}: {count} endpoints")
    if unchecked:
        lines.append(f"endpoints with no hold check in either mode: {len(unchecked)}")
    for stage, log in (("post-CTS", "4_1_cts"), ("global route", "5_1_grt"), ("detailed route", "5_2_route")):
        found = log_evidence(logs[log], HOLD_LINES)
        inserted = sum(int(re.search(r"Inserted (\d+)", text).group(1)) for text in found)
        lines.append(f"{stage} hold repair, {log} log: {inserted:,} hold buffers inserted in {len(found)} "
                     f"pass{'es' if len(found) != 1 else ''}")
    return lines


# Setup and electrical buffers

def fit_slew(repeaters):
    """Least-squares line through the worst slew of each repeater's net against drive resistance times load."""
    points = [(row["resistance"] * row["out_cap"], row["out_slew"]) for row in repeaters.values()
              if row["out_slew"] > 0 and row["out_cap"] > 0]
    if len(points) < 100:
        raise ReportError(f"only {len(points)} repeaters to fit the slew estimate on")
    mean_x = statistics.mean(x for x, _ in points)
    mean_y = statistics.mean(y for _, y in points)
    sxx = sum((x - mean_x) ** 2 for x, _ in points)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in points)
    syy = sum((y - mean_y) ** 2 for _, y in points)
    slope = sxy / sxx
    return mean_y - slope * mean_x, slope, sxy / (sxx * syy) ** 0.5, len(points)


def buffer_section(classes, final_cells, masters, stages, connectivity, repeaters, logs, worst_setup):
    members = sorted(name for name, kind in classes.items() if kind == "repair")
    missing = [name for name in members if name not in repeaters]
    if missing:
        raise ReportError(f"the layout table has no row for {len(missing)} buffers, such as {missing[0]}")

    # The layout session must time as sign-off does: the worst path of the
    # layout passes through some repeater.
    session_worst = min(row["slack"] for row in repeaters.values() if row["slack"] is not None)
    if abs(session_worst - worst_setup) > SLACK_AGREEMENT:
        raise ReportError(f"the worst setup slack through a repeater in the layout session, {session_worst:.4f} ns, "
                          f"differs from sign-off's worst setup slack, {worst_setup:.4f} ns")

    intercept, slope, correlation, points = fit_slew(repeaters)
    lengths = [(row["in_wire_cap"] + row["out_wire_cap"], row["in_length"] + row["out_length"])
               for row in repeaters.values()]
    wire_cap = sum(cap for cap, _ in lengths) / sum(length for _, length in lengths if length > 0)

    first_stage = {}
    for stage, (_, cells) in stages:
        for name in cells:
            first_stage.setdefault(name, stage)
    order = [stage for stage, _ in stages]

    serves = {}
    predicted = {}
    merged = {}
    for name in members:
        row = repeaters[name]
        in_net = connectivity.input_net(name)
        out_net = connectivity.output_net(name)
        merged_loads = connectivity.load_count(in_net) - 1 + connectivity.load_count(out_net)
        merged[name] = merged_loads
        load = row["in_cap"] - row["pin_cap"] + row["out_cap"]
        if row["driver_resistance"] is not None:
            predicted[name] = intercept + slope * row["driver_resistance"] * load
        if merged_loads > FANOUT_LIMIT:
            serves[name] = "fanout"
        elif predicted.get(name, 0.0) > SLEW_LIMIT:
            serves[name] = "slew"
        elif row["slack"] is None:
            serves[name] = "untimed"
        elif row["slack"] < NEAR_SLACK:
            serves[name] = "near"
        else:
            serves[name] = "far"

    used = [stage for stage in order if any(first_stage[name] == stage for name in members)]
    rows = []
    for stage in used:
        names = [name for name in members if first_stage[name] == stage]
        inverters = sum(1 for name in names if "_inv_" in final_cells[name])
        area = sum(masters[final_cells[name]][0] for name in names)
        prefixes = collections.Counter(re.match(r"[A-Za-z_]*?(?=_?\d|$)", name).group(0) for name in names)
        rows.append([STAGE_NAMES.get(stage, stage), stage, f"{len(names) - inverters:,}", f"{inverters:,}",
                     f"{len(names):,}", f"{area:,.0f}",
                     " ".join(f"{prefix} {count:,}" for prefix, count in prefixes.most_common())])
    total_area = sum(masters[final_cells[name]][0] for name in members)
    inverters = sum(1 for name in members if "_inv_" in final_cells[name])
    rows.append(["total", "", f"{len(members) - inverters:,}", f"{inverters:,}", f"{len(members):,}",
                 f"{total_area:,.0f}", ""])
    lines = [f"Setup and electrical buffers ({len(members):,} cells, {total_area:,.0f} um2) by the stage that made "
             f"them: the first cell table that holds the instance", ""]
    lines += table_text(["stage", "table", "buffers", "inverters", "cells", "um2", "names"], rows,
                        [31, 17, 7, 9, 6, 7, 0])
    lines += ["", "What the stage logs say of their repair:"]
    for stage in used:
        log = STAGE_LOGS.get(stage)
        if log is None:
            lines.append(f"  {stage}: no stage log is read for this table")
            continue
        found = log_evidence(logs[log], REPAIR_LINES)
        for text in found or ["no repair line"]:
            lines.append(f"  {log}: {text}")

    labels = (("fanout", f"needed for fanout (over {FANOUT_LIMIT} loads without it)"),
              ("slew", f"needed for slew or capacitance (over {SLEW_LIMIT} ns without it)"),
              ("near", f"timing only, slack through it under {NEAR_SLACK} ns (likely needed)"),
              ("far", f"timing only, slack {NEAR_SLACK} ns or more (likely not needed)"),
              ("untimed", "no setup path through it in func mode"))
    rows = []
    for kind, label in labels:
        names = [name for name in members if serves[name] == kind]
        area = sum(masters[final_cells[name]][0] for name in names)
        per_stage = [f"{sum(1 for name in names if first_stage[name] == stage):,}" for stage in used]
        rows.append([label, f"{len(names):,}", f"{area:,.0f}"] + per_stage)
    lines += ["", "What each buffer serves, at slow in func mode on sign-off's parasitics (cells by stage)", ""]
    lines += table_text(["serves", "cells", "um2"] + used, rows, [64, 6, 7] + [max(len(stage), 6) for stage in used])

    near_limit = sum(1 for name in members if serves[name] != "fanout"
                     and SLEW_LIMIT * (1 - REPAIR_SLEW_MARGIN) < predicted.get(name, 0.0) <= SLEW_LIMIT)
    timed = [repeaters[name]["slack"] for name in members if serves[name] in ("near", "far")]
    named = [merged[name] for name in members if name.startswith("fanout") and serves[name] != "fanout"]
    spans = [repeaters[name]["span"] for name in members if serves[name] == "slew"]
    pin_caps = [repeaters[name]["in_cap"] - repeaters[name]["in_wire_cap"] - repeaters[name]["pin_cap"]
                + repeaters[name]["out_cap"] - repeaters[name]["out_wire_cap"] for name in members
                if serves[name] != "fanout"]
    pin_load = statistics.median(pin_caps)
    drivers = collections.Counter(repeaters[name]["driver_master"] for name in members
                                  if repeaters[name]["driver_resistance"] is not None)
    resistance = {repeaters[name]["driver_master"]: repeaters[name]["driver_resistance"] for name in members
                  if repeaters[name]["driver_resistance"] is not None}
    reach = []
    for master, count in drivers.most_common(3):
        length = ((SLEW_LIMIT - intercept) / (slope * resistance[master]) - pin_load) / wire_cap
        reach.append(f"{master} ({resistance[master]:.2f} kohm, drives {count:,} of them) about {length:,.0f} um")
    lines += ["",
              "This is an estimate from slack and loads, not a removal trial: no buffer was taken out and the "
              "layout was not timed again.",
              f"The layout session's worst setup slack through a repeater is {session_worst:.4f} ns, and sign-off's "
              f"worst setup slack at slow in func mode is {worst_setup:.4f} ns.",
              f"A buffer counts for fanout when its driver's net and its own net have more than {FANOUT_LIMIT} loads "
              f"together without it (the library's default_max_fanout). Otherwise it counts for slew when the "
              f"estimated slew without it exceeds {SLEW_LIMIT} ns.",
              f"Slew estimate: {intercept:.3f} ns + {slope:.3f} x drive resistance x load, fitted on the worst slew of "
              f"the {points:,} repeater nets of this layout (correlation {correlation:.2f}); wire resistance is left "
              f"out, so long wires fare better than they would. Wire capacitance averages "
              f"{wire_cap * 1e6:.0f} fF/mm on these nets, and with the median pin load of the buffers that serve no "
              f"fanout ({pin_load * 1000:.1f} fF) a driver reaches {SLEW_LIMIT} ns at a wire length of: "
              f"{'; '.join(reach)}.",
              f"Buffers estimated between {SLEW_LIMIT * (1 - REPAIR_SLEW_MARGIN):.2f} and {SLEW_LIMIT} ns without "
              f"them (the repair works to the limit less {REPAIR_SLEW_MARGIN:.0%}): {near_limit:,}.",
              f"Slack through the timing-only buffers: median {statistics.median(timed):.3f} ns, worst "
              f"{min(timed):.3f} ns." if timed else "No timing-only buffer."]
    if spans:
        lines.append(f"Driver to farthest load without the buffer, for those counted for slew: median "
                     f"{statistics.median(spans):,.0f} um, {min(spans):,.0f} to {max(spans):,.0f} um.")
    if named:
        lines.append(f"{len(named):,} buffers that the repair named fanout* would leave {min(named)} to {max(named)} "
                     f"loads on their driver's net as the routed netlist stands, within the limit of {FANOUT_LIMIT}.")
    return lines, serves, first_stage, merged, predicted


# Tie cells

def tie_section(classes, final_cells, masters, connectivity, ties, logs):
    names = sorted(name for name, kind in classes.items() if kind == "tie")
    ties = {name: loads for name, loads in ties.items() if classes.get(name) != "spare"}
    if set(names) != set(ties):
        extra = sorted(set(names) ^ set(ties))[:3]
        raise ReportError(f"the tie cells of the netlist and of the layout table differ: {extra}")
    netlist = connectivity.netlist
    kinds = collections.Counter()
    others = collections.Counter()
    tie_kinds = collections.Counter()
    tie_areas = collections.Counter()
    sram = collections.defaultdict(collections.Counter)
    sram_ties = collections.defaultdict(set)
    spread = collections.Counter()
    longest = (0.0, "", "")
    distances = []
    for name in names:
        net = connectivity.output_net(name)
        loads = connectivity.loads.get(net, []) if net else []
        table = {pin: distance for pin, distance in ties[name]}
        expected = {f"{load}/{pin}" if load != "port" else f"port {pin}" for load, pin in loads}
        if expected != set(table):
            raise ReportError(f"loads of tie cell {name} differ between netlist and layout table")
        groups = set()
        for load, pin in loads:
            master = netlist.cells.get(load, "")
            flop = load != "port" and "CLK" in connectivity.directions[master]
            if load == "port":
                kind = "output ports"
            elif masters.get(master, (0, ""))[1] == "BLOCK":
                prefix = re.sub(r"\[\d+\]$", "", pin)
                sram[load][prefix] += 1
                sram_ties[load].add(name)
                kind = "SRAM pins"
            elif master.startswith("sg13g2_slgcp"):
                kind = "clock gate pins"
            elif flop and pin in ("RESET_B", "SET_B"):
                kind = "flop reset and set pins"
            elif flop and pin in ("SCE", "SCD"):
                kind = "flop SCE and SCD pins"
            elif flop and pin == "D":
                kind = "flop D pins"
            else:
                kind = "other pins"
                others[f"{pin} of {master.replace('sg13g2_', '')}"] += 1
            kinds[kind] += 1
            groups.add(kind)
        group = "none" if not groups else groups.pop() if len(groups) == 1 else "mixed"
        tie_kinds[group] += 1
        tie_areas[group] += masters[final_cells[name]][0]
        spread[min(len(loads), FANOUT_LIMIT + 1)] += 1
        for pin, distance in table.items():
            distances.append(distance)
            if distance > longest[0]:
                longest = (distance, name, pin)

    area = sum(masters[final_cells[name]][0] for name in names)
    hi = sum(1 for name in names if final_cells[name] == "sg13g2_tiehi")
    lines = [f"Tie cells ({len(names):,}: {hi:,} tiehi and {len(names) - hi:,} tielo, {area:,.0f} um2) and what "
             f"they tie ({sum(kinds.values()):,} loads). A tie counts in the row of its loads where they are all of "
             f"one kind.", ""]
    order = ["SRAM pins", "flop reset and set pins", "flop SCE and SCD pins", "flop D pins", "clock gate pins",
             "output ports", "other pins"]
    rows = [[kind, f"{kinds[kind]:,}", f"{tie_kinds[kind]:,}", f"{tie_areas[kind]:,.0f}"] for kind in order]
    rows.append(["loads of several kinds", "", f"{tie_kinds['mixed']:,}", f"{tie_areas['mixed']:,.0f}"])
    rows.append(["no load", "", f"{tie_kinds['none']:,}", f"{tie_areas['none']:,.0f}"])
    lines += table_text(["load", "loads", "ties", "um2"], rows, [30, 6, 6, 6])
    if others:
        lines.append("other pins: " + ", ".join(f"{pin} {count}" for pin, count in others.most_common()))
    rows = []
    for macro in sorted(sram):
        rows.append([macro, f"{sum(sram[macro].values()):,}", f"{len(sram_ties[macro]):,}",
                     " ".join(f"{prefix} {count}" for prefix, count in sorted(sram[macro].items()))])
    lines += ["", "SRAM pins held by tie cells, by macro and pin name", ""]
    lines += table_text(["macro", "loads", "ties", "pins"], rows, [40, 5, 5, 0])
    counts = " ".join(f"{count if count <= FANOUT_LIMIT else f'>{FANOUT_LIMIT}'}:{spread[count]:,}"
                      for count in sorted(spread))
    unloaded = [name for name in names if not ties[name]]
    if unloaded:
        lines.append(f"ties with no load: {', '.join(unloaded[:6])}")
    lines += ["", f"Loads per tie cell (loads:ties): {counts}; mean {sum(kinds.values()) / len(names):.2f}.",
              f"Tie to load distance: median {statistics.median(distances):.1f} um, longest {longest[0]:.1f} um "
              f"({longest[1]} to {longest[2]})."]
    for log in ("2_1_floorplan", "3_4_place_resized"):
        for text in log_evidence(logs[log], TIE_LINES):
            lines.append(f"{log}: {text}")
    return lines


def write_buffer_list(path, serves, first_stage, merged, predicted, repeaters):
    try:
        with open(path, "w") as handle:
            handle.write("buffer\tmaster\tstage\tserves\tloads without it\tslew without it, ns\t"
                         "setup slack through it, ns\n")
            for name in sorted(serves):
                row = repeaters[name]
                slew = f"{predicted[name]:.3f}" if name in predicted else "-"
                slack = "none" if row["slack"] is None else f"{row['slack']:.4f}"
                handle.write(f"{name}\t{row['master']}\t{first_stage[name]}\t{serves[name]}\t{merged[name]}\t"
                             f"{slew}\t{slack}\n")
    except OSError as error:
        raise ReportError(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="routed netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=TABLE",
                        help="cell table of a stage database, in flow order, the final one last")
    parser.add_argument("--hold", action="append", required=True, metavar="MODE=TABLE")
    parser.add_argument("--buffers", required=True, help="repeater and tie table of the layout session")
    parser.add_argument("--growth", required=True, help="cell growth report")
    parser.add_argument("--log", action="append", required=True, help="flow stage log")
    parser.add_argument("--setup", required=True, help="sign-off's setup report, func mode at slow")
    parser.add_argument("--margin", type=float, action="append", default=[], help="hold repair margin, ns")
    parser.add_argument("--run", default="", help="name of the run, for the headings")
    parser.add_argument("--buffer-list", help="table of each setup and electrical buffer and what it serves")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    run = f" of {arguments.run}" if arguments.run else ""
    try:
        stages = []
        for item in arguments.stage:
            name, _, path = item.partition("=")
            if not path:
                raise ReportError(f"--stage takes NAME=TABLE, not {item}")
            stages.append((name, read_cell_list(path)))
        if stages[-1][0] != "6_final":
            raise ReportError("the last stage table must be 6_final")
        if len({name for name, _ in stages}) != len(stages):
            raise ReportError("a stage table is named twice")
        masters = {}
        for _, (stage_masters, _) in stages:
            masters.update(stage_masters)
        modes = []
        for item in arguments.hold:
            mode, _, path = item.partition("=")
            if not path:
                raise ReportError(f"--hold takes MODE=TABLE, not {item}")
            if mode in [name for name, _ in modes]:
                raise ReportError(f"the hold table of {mode} is named twice")
            modes.append((mode, read_hold(path)))
        directions, repeaters, ties = read_buffer_table(arguments.buffers)
        growth = read_growth(arguments.growth)
        logs = read_logs(arguments.log)
        worst_setup = read_worst_setup(arguments.setup)
        needed = {STAGE_LOGS[stage] for stage, _ in stages if stage in STAGE_LOGS}
        needed |= {"2_1_floorplan", "3_4_place_resized", "4_1_cts", "5_1_grt", "5_2_route"}
        if needed - set(logs):
            raise ReportError(f"missing flow logs: {', '.join(sorted(needed - set(logs)))}")
        final = Netlist(arguments.final)
        synth = Netlist(arguments.synth)
        connectivity = Connectivity(final, directions)

        sections = []
        lines, classes = class_section(final, synth, stages[-1][1], masters, growth, connectivity, run)
        sections.append(lines)
        final_cells = stages[-1][1][1]
        sections.append(hold_section(modes, classes, final_cells, masters, connectivity, logs, arguments.margin))
        lines, serves, first_stage, merged, predicted = buffer_section(
            classes, final_cells, masters, stages, connectivity, repeaters, logs, worst_setup)
        sections.append(lines)
        if arguments.buffer_list:
            write_buffer_list(arguments.buffer_list, serves, first_stage, merged, predicted, repeaters)
        sections.append(tie_section(classes, final_cells, masters, connectivity, ties, logs))
    except ReportError as error:
        print(f"cell classes: FAIL {error}", file=sys.stderr)
        return 1
    text = "\n\n".join("\n".join(section) for section in sections) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
