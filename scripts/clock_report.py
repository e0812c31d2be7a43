#!/usr/bin/env python3
"""Clock tree report from the per-corner tables of flow/report_clock_tree.tcl."""

import argparse
import collections
import statistics
import sys

CLOCKS = ("clk_core", "clk_ring")

# sink groups before and after the floorplan's bands, which the table lists
FIRST_GROUPS = (("sram_clock", "SRAM clock pins"), ("sram_read", "SRAM read registers"))
LAST_GROUPS = (("lockup", "lockup latches"), ("synchronizer", "crossing synchronizers"), ("rest", "the rest"))

FIELDS = {"band": 4, "sink": 11, "cell": 11, "net": 8, "pair": 6, "end": 2}


class ReportError(Exception):
    pass


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    table = collections.defaultdict(list)
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise ReportError(f"{path}:{number}: unreadable line: {line[:80]}")
        table[fields[0]].append(fields)
    if len(table["end"]) != 1 or lines[-1].split("\t")[0] != "end":
        raise ReportError(f"{path}: the table is cut short")
    for kind in ("band", "sink", "cell", "net", "pair"):
        if not table[kind]:
            raise ReportError(f"{path}: no {kind} records")
    return table


class Corner:
    def __init__(self, name, table):
        self.name = name
        self.bands = [band_name for _, band_name, _, _ in table["band"]]
        self.sinks = []
        for _, clock, pin, master, level, driver, fanout, group, x, y, latency in table["sink"]:
            self.sinks.append(dict(clock=clock, pin=pin, master=master, level=int(level), driver=driver,
                                   fanout=int(fanout) - 1, group=group, x=float(x), y=float(y),
                                   latency=float(latency), inst=pin.rsplit("/", 1)[0]))
        self.cells = {}
        for _, clock, inst, master, level, kind, x, y, arrival_in, arrival_out, parent in table["cell"]:
            self.cells[inst] = dict(clock=clock, master=master, level=int(level), kind=kind, x=float(x),
                                    y=float(y), arrival_in=float(arrival_in), arrival_out=float(arrival_out),
                                    parent=parent)
        self.nets = [dict(clock=clock, name=name, level=int(level), role=role, length=float(length), rule=rule,
                          sinks=int(sinks))
                     for _, clock, name, level, role, length, rule, sinks in table["net"]]
        self.pairs = [dict(side=side, slack=float(slack), start=start, capture=capture, end=end)
                      for _, side, slack, start, capture, end in table["pair"]]
        known = {key for key, _ in FIRST_GROUPS + LAST_GROUPS} | {f"band_{band}" for band in self.bands}
        unknown = sorted({sink["group"] for sink in self.sinks} - known)
        if unknown:
            raise ReportError(f"{name}: sink groups outside the listed bands: {' '.join(unknown)}")
        self.by_inst = {sink["inst"]: sink for sink in self.sinks}
        self.by_pin = {sink["pin"]: sink for sink in self.sinks}
        for clock in CLOCKS:
            if not self.registers(clock):
                raise ReportError(f"{name}: no register of {clock}")

    def registers(self, clock):
        # Sign-off's latency and skew count register clock pins, not the SRAMs'. The register skew
        # leaves out the spare registers, which matter only once a change uses them.
        return [sink for sink in self.sinks if sink["clock"] == clock and sink["group"] != "sram_clock"
                and not sink["inst"].startswith("spare_")]

    def spares(self, clock):
        return [sink for sink in self.sinks if sink["clock"] == clock and sink["inst"].startswith("spare_")]

    def leaf_wire(self, sink):
        driver = self.cells.get(sink["driver"])
        return sink["latency"] - driver["arrival_out"] if driver else None


def spread(values):
    return min(values), max(values), statistics.mean(values), max(values) - min(values)


def table_text(header, rows, widths):
    lines = ["  ".join(f"{cell:>{width}}" if index else f"{cell:<{width}}"
                       for index, (cell, width) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{cell:>{width}}" if index else f"{cell:<{width}}"
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return lines


def latency_section(corners):
    rows = []
    for clock in CLOCKS:
        for corner in corners:
            low, high, mean, skew = spread([sink["latency"] for sink in corner.registers(clock)])
            rows.append([clock, corner.name, len(corner.registers(clock)), f"{low:.3f}", f"{high:.3f}",
                         f"{mean:.3f}", f"{skew:.3f}"])
    spare_rows = []
    for clock in CLOCKS:
        for corner in corners:
            spares = corner.spares(clock)
            if not spares:
                continue
            low, high, mean, _ = spread([sink["latency"] for sink in spares])
            everything = corner.registers(clock) + spares
            spare_rows.append([clock, corner.name, len(spares), f"{low:.3f}", f"{high:.3f}", f"{mean:.3f}",
                               f"{spread([sink['latency'] for sink in everything])[3]:.3f}"])
    lines = ["Latency and skew, ns (register clock pins, midway between early and late, spare registers",
             "left out)", ""] + table_text(["clock", "corner", "sinks", "min", "max", "mean", "skew"], rows,
                                            [8, 6, 6, 7, 7, 7, 7])
    if spare_rows:
        lines += ["", "Spare registers, and the skew with them counted", ""] + \
            table_text(["clock", "corner", "spares", "min", "max", "mean", "skew with"], spare_rows,
                       [8, 6, 6, 7, 7, 7, 9])
    return lines


def group_section(corners):
    lines = ["Sink groups, ns", "",
             "Leaf wire is the mean delay from the leaf buffer's output to the sink; fanout counts the",
             "sinks on the sink's leaf net.", ""]
    bands = tuple((f"band_{name}", f"{name} band flops") for name in corners[0].bands)
    rows = []
    for clock in CLOCKS:
        for key, label in FIRST_GROUPS + bands + LAST_GROUPS:
            for corner in corners:
                sinks = [sink for sink in corner.sinks if sink["clock"] == clock and sink["group"] == key]
                if not sinks:
                    continue
                low, high, mean, width = spread([sink["latency"] for sink in sinks])
                wires = [corner.leaf_wire(sink) for sink in sinks if corner.leaf_wire(sink) is not None]
                rows.append([f"{clock} {label}", corner.name, len(sinks), f"{low:.3f}", f"{high:.3f}",
                             f"{mean:.3f}", f"{width:.3f}", f"{statistics.mean(sink['level'] for sink in sinks):.1f}",
                             f"{statistics.mean(sink['fanout'] for sink in sinks):.1f}",
                             f"{statistics.mean(wires):.3f}" if wires else "-"])
    return lines + table_text(["group", "corner", "sinks", "min", "max", "mean", "spread", "levels", "fanout",
                               "leaf wire"], rows, [36, 6, 5, 6, 6, 6, 6, 6, 6, 9])


def unit_of(inst):
    parts = inst.split(".")
    return ".".join(parts[:3 if parts[0] == "u_fft" else 2][:len(parts) - 1]) or parts[0]


def unit_section(corner):
    units = collections.defaultdict(list)
    for sink in corner.sinks:
        if sink["clock"] == "clk_core" and sink["group"] != "sram_clock":
            units[unit_of(sink["inst"])].append(sink)
    rows = []
    for unit, sinks in sorted(units.items(), key=lambda item: statistics.mean(s["latency"] for s in item[1])):
        if len(sinks) < 16:
            continue
        low, high, mean, width = spread([sink["latency"] for sink in sinks])
        rows.append([unit, len(sinks), f"{low:.3f}", f"{high:.3f}", f"{mean:.3f}",
                     f"{statistics.mean(sink['level'] for sink in sinks):.1f}"])
    return [f"clk_core by unit at {corner.name}, units of 16 sinks or more, ns", ""] + \
        table_text(["unit", "sinks", "min", "max", "mean", "levels"], rows, [40, 5, 6, 6, 6, 6])


def structure_section(corners):
    corner = corners[0]
    lines = ["Tree structure", ""]
    rows = []
    for clock in CLOCKS:
        sinks = [sink for sink in corner.sinks if sink["clock"] == clock]
        cells = {name: cell for name, cell in corner.cells.items() if cell["clock"] == clock}
        nets = [net for net in corner.nets if net["clock"] == clock]
        leaves = [net for net in nets if net["role"] == "leaf"]
        trunks = [net for net in nets if net["role"] == "trunk"]
        levels = collections.Counter(sink["level"] for sink in sinks)
        rows.append([clock, "sink levels", " ".join(f"{level}:{count}" for level, count in sorted(levels.items()))])
        kinds = collections.Counter(cell["kind"] for cell in cells.values())
        rows.append([clock, "tree cells", " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))])
        masters = collections.Counter(cell["master"] for cell in cells.values())
        rows.append([clock, "cell types", " ".join(f"{master.replace('sg13g2_', '')} {count}"
                                                   for master, count in sorted(masters.items()))])
        fanouts = collections.Counter(net["sinks"] for net in leaves)
        rows.append([clock, "leaf nets by sinks", " ".join(f"{count}x{size}" for size, count in sorted(fanouts.items()))])
        rows.append([clock, "leaf wire", f"{len(leaves)} nets, {sum(net['length'] for net in leaves):.0f} um, "
                                         f"longest {max(net['length'] for net in leaves):.0f} um"])
        ruled = sum(1 for net in trunks if net["rule"] != "-")
        rows.append([clock, "trunk nets", f"{len(trunks)} nets, {sum(net['length'] for net in trunks):.0f} um, "
                                          f"{ruled} with a non-default rule"])
        unruled = [net["name"] for net in trunks if net["rule"] == "-"]
        if unruled:
            rows.append([clock, "trunks without rule", " ".join(unruled[:6])])
        gates = [name for name, cell in cells.items() if cell["kind"] == "gate"]
        if gates:
            for corner_each in corners:
                arrivals = [corner_each.cells[name]["arrival_in"] for name in gates]
                rows.append([clock, f"clock gates, {corner_each.name}",
                             f"{len(gates)} at levels {min(cells[g]['level'] for g in gates)}-"
                             f"{max(cells[g]['level'] for g in gates)}, clock pin at {min(arrivals):.3f} to "
                             f"{max(arrivals):.3f} ns"])
        pads = sorted((cell["level"], name) for name, cell in cells.items() if cell["kind"] == "pad")
        if pads:
            for corner_each in corners:
                first = corner_each.cells[pads[0][1]]
                last = corner_each.cells[pads[-1][1]]
                rows.append([clock, f"padding, {corner_each.name}",
                             f"{len(pads)} x {first['master'].replace('sg13g2_', '')} at levels {pads[0][0]}-"
                             f"{pads[-1][0]}, {last['arrival_out'] - first['arrival_in']:.3f} ns "
                             f"({first['arrival_in']:.3f} to {last['arrival_out']:.3f})"])
    return lines + table_text(["clock", "item", "value"], rows, [8, 22, 0])


def gate_of(corner, sink):
    # The clock gate that the sink's clock passes last, or None if no gate stands above it
    name = sink["driver"]
    seen = set()
    while name in corner.cells and name not in seen:
        seen.add(name)
        cell = corner.cells[name]
        if cell["kind"] == "gate":
            return name
        name = cell["parent"]
    return None


def gates_section(corner, count):
    # Manhattan distance from each gate's centre to the registers behind it, through its buffers
    behind = collections.defaultdict(list)
    for sink in corner.registers("clk_core") + corner.registers("clk_ring"):
        gate = gate_of(corner, sink)
        if gate:
            cell = corner.cells[gate]
            behind[gate].append((abs(sink["x"] - cell["x"]) + abs(sink["y"] - cell["y"]), sink["inst"]))
    lines = ["Clock gates and the registers behind them, Manhattan distance from the gate, um", ""]
    if not behind:
        return lines + ["no register stands behind a clock gate"]
    farthest = sorted((max(distances)[0], gate, len(distances)) for gate, distances in behind.items())
    every = sorted(distance for distances in behind.values() for distance, _ in distances)

    def share(values, limit):
        return f"{100.0 * sum(1 for value in values if value <= limit) / len(values):.1f}%"

    rows = [["gates with registers behind them", len(behind)],
            ["registers behind a gate", len(every)],
            ["register distance, median and mean", f"{statistics.median(every):.1f}, {statistics.mean(every):.1f}"],
            ["registers within 50 / 100 / 200 um", " / ".join(share(every, limit) for limit in (50, 100, 200))],
            ["farthest register of a gate, median", f"{statistics.median(row[0] for row in farthest):.1f}"],
            ["gates whose registers lie within 50 / 100 / 200 um",
             " / ".join(share([row[0] for row in farthest], limit) for limit in (50, 100, 200))]]
    lines += table_text(["item", "value"], rows, [50, 0])
    lines += ["", f"Gates with the farthest registers at {corner.name}", ""]
    lines += table_text(["gate", "registers", "farthest um"],
                        [[gate, registers, f"{distance:.1f}"] for distance, gate, registers in farthest[-count:]],
                        [40, 9, 11])
    return lines


def extremes_section(corner, count):
    sinks = sorted(corner.registers("clk_core"), key=lambda sink: sink["latency"])
    lines = [f"Earliest and latest clk_core sinks at {corner.name}, ns", ""]
    rows = []
    for sink in sinks[:count] + sinks[-count:]:
        driver = corner.cells.get(sink["driver"], {})
        rows.append([sink["pin"], f"{sink['latency']:.3f}", sink["group"], sink["level"],
                     f"{sink['driver']} ({driver.get('master', '-').replace('sg13g2_', '')}, {sink['fanout']})",
                     f"{sink['x']:.0f},{sink['y']:.0f}"])
    return lines + table_text(["sink", "latency", "group", "level", "leaf buffer (cell, sinks)", "x,y um"], rows,
                              [58, 7, 14, 5, 44, 9])


def pairs_section(corner, side, count):
    rows = []
    for pair in corner.pairs:
        if pair["side"] != side:
            continue
        start = pair["start"].rsplit("/", 1)[0]
        launch = corner.by_inst.get(start)
        capture = corner.by_pin.get(pair["capture"])
        if launch is None or capture is None or launch["clock"] != capture["clock"]:
            continue
        rows.append((capture["latency"] - launch["latency"], pair, launch, capture))
    if not rows:
        raise ReportError(f"{corner.name}: no {side} path joins two sinks of one clock")
    worst = sorted(rows, key=lambda row: row[0], reverse=(side == "min"))[:count]
    check = "hold" if side == "min" else "setup"
    sense = "capture after launch" if side == "min" else "capture before launch"
    lines = [f"Timed register pairs at {corner.name} with the largest skew against {check} ({sense}), ns", ""]
    table = [[f"{launch['inst']} -> {pair['end']}", f"{skew:+.3f}", f"{launch['latency']:.3f}",
              f"{capture['latency']:.3f}", f"{pair['slack']:.3f}", f"{launch['group']}/{capture['group']}"]
             for skew, pair, launch, capture in worst]
    lines += table_text(["launch -> capture", "skew", "launch", "capture", "slack", "groups"], table,
                        [96, 7, 7, 7, 7, 30])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=TABLE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extremes", type=int, default=10)
    arguments = parser.parse_args()
    try:
        corners = []
        for item in arguments.corner:
            name, _, path = item.partition("=")
            corners.append(Corner(name, read_table(path)))
        names = [corner.name for corner in corners]
        if "slow" not in names or "fast" not in names:
            raise ReportError("the report needs the slow and the fast corner")
        slow = corners[names.index("slow")]
        fast = corners[names.index("fast")]
        if slow.bands != fast.bands:
            raise ReportError(f"the corners list different bands: {' '.join(slow.bands)} and {' '.join(fast.bands)}")
        sections = [latency_section(corners), group_section(corners), structure_section(corners),
                    gates_section(slow, 5), unit_section(slow), extremes_section(slow, arguments.extremes),
                    pairs_section(slow, "max", arguments.extremes), pairs_section(fast, "min", arguments.extremes)]
    except ReportError as error:
        print(f"clock report: FAIL {error}", file=sys.stderr)
        return 1
    text = "\n\n".join("\n".join(section) for section in sections) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
