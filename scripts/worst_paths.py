#!/usr/bin/env python3
"""Short excerpts of the worst paths in full timing reports of the timer."""

import argparse
import re
import sys

POINT = re.compile(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)+)([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
LINE_VALUE = re.compile(r"^\s*(?:-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+?)\s*$")


class ReportError(Exception):
    pass


def split_paths(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    blocks = re.split(r"\n(?=Startpoint: )", "\n" + text)
    paths = [parse_path(block, path) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


def parse_path(block, source):
    fields = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        found = re.search(rf"^{key}: (.+?)\s*$", block, re.M)
        if not found:
            raise ReportError(f"{source}: a path without '{key}'")
        fields[key] = found.group(1)
        if key in ("Startpoint", "Endpoint"):
            # A latch or port names its kind on the same line: "scan_lockup_1 (negative
            # level-sensitive latch clocked by clk_ring)"
            fields[key] = re.sub(r"\s+\([^()]*\)$", "", fields[key])
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack:
        raise ReportError(f"{source}: no slack for the path to {fields['Endpoint']}")
    if "data arrival time" not in block:
        raise ReportError(f"{source}: no data arrival time for the path to {fields['Endpoint']}")
    arrival_text, required_text = block.split("data arrival time", 1)
    arrival = points(arrival_text)
    required = points(required_text.split("data required time", 1)[0])
    start = fields["Startpoint"]
    end = fields["Endpoint"]

    # Launch: the clock's edge, its arrival at the start register, and the data after it
    edge = edge_time(arrival_text)
    start_index = next((index for index, point in enumerate(arrival)
                        if point["pin"].rsplit("/", 1)[0] == start and point["pin"] != start), None)
    external = re.search(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?input external delay", arrival_text, re.M)
    if start_index is not None:
        launch = arrival[start_index]["time"] - edge
        data = arrival[start_index + 1:]
    elif external:
        launch = float(external.group(2)) - float(external.group(1)) - edge
        data = points(arrival_text[external.end():])
    else:
        raise ReportError(f"{source}: cannot find the launch of {start}")
    if not data:
        raise ReportError(f"{source}: no data path from {start} to {end}")

    capture = None
    capture_edge = edge_time(required_text)
    for point in required:
        if point["pin"].rsplit("/", 1)[0] == end:
            capture = point["time"] - capture_edge
    values = {}
    for line in required_text.split("data required time", 1)[0].splitlines():
        found = LINE_VALUE.match(line)
        if found and found.group(3) in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                                        "library hold time", "max_delay", "min_delay", "output external delay",
                                        "library recovery time", "library removal time"):
            values[found.group(3)] = float(found.group(1))
    cells = [point for point in data[:-1] if point["cell"]]
    return dict(start=start, end=end, group=fields["Path Group"], type=fields["Path Type"],
                slack=float(slack.group(1)), launch=launch, capture=capture, values=values,
                data=data[-1]["time"] - data[0]["time"] + data[0]["delay"], first=data[0], cells=cells,
                arrival=float(re.search(r"(-?\d+\.\d+)\s*$", arrival_text.rstrip()).group(1)))


def edge_time(text):
    found = re.search(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", text, re.M)
    return float(found.group(2)) if found else 0.0


def points(text):
    found = []
    for line in text.splitlines():
        match = POINT.match(line)
        if not match:
            continue
        numbers = match.group(1).split()
        if len(numbers) < 2:
            continue
        found.append(dict(delay=float(numbers[-2]), time=float(numbers[-1]), edge=match.group(2),
                          pin=match.group(3), cell=match.group(4) or ""))
    return found


def excerpt(path, items):
    lines = [f"{path['slack']:+.4f}  {path['start']} -> {path['end']}  ({path['group']})"]
    checks = ", ".join(f"{name} {value:+.3f}" for name, value in path["values"].items())
    if path["capture"] is None:
        lines.append(f"    clock latency not counted; {checks}")
    else:
        lines.append(f"    clock at launch {path['launch']:.3f}, at capture {path['capture']:.3f}, "
                     f"skew {path['capture'] - path['launch']:+.3f}; {checks}")
    first = path["first"]
    lines.append(f"    data {path['data']:.3f} ns through {len(path['cells'])} cells, first {first['pin']} "
                 f"{first['delay']:.3f} ({first['cell'].replace('sg13g2_', '')})")
    largest = sorted(path["cells"], key=lambda point: point["delay"], reverse=True)[:items]
    lines.append("    largest: " + ", ".join(f"{point['pin'].rsplit('/', 1)[0]} {point['delay']:.3f} "
                                              f"({point['cell'].replace('sg13g2_', '')})" for point in largest))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--section", action="append", nargs=3, required=True, metavar=("TITLE", "COUNT", "REPORTS"),
                        help="a title, the number of paths, and report files joined by commas")
    parser.add_argument("--items", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = []
    try:
        for title, count, reports in arguments.section:
            paths = []
            for report in reports.split(","):
                paths += split_paths(report)
            unique = {}
            for path in sorted(paths, key=lambda path: path["slack"]):
                unique.setdefault((path["start"], path["end"]), path)
            chosen = list(unique.values())[:int(count)]
            if len(chosen) < int(count):
                raise ReportError(f"{title}: {len(chosen)} paths found, {count} wanted")
            lines += [title, ""]
            for path in chosen:
                lines += excerpt(path, arguments.items)
            lines.append("")
    except ReportError as error:
        print(f"worst paths: FAIL {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
