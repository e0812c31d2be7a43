#!/usr/bin/env python3
"""Supply grid currents against the halved DC current density limits of the technology LEF."""

import argparse
import csv
import sys
from collections import defaultdict

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SHAPE_HEADER = ["net", "kind", "layer", "bottom", "top", "cuts", "x0", "y0", "x1", "y1"]
BUCKET = 10.0
SLACK = 0.002
NEAR = 0.5
SAMPLE_STEP = 0.05
MAX_SAMPLES = 400


class CheckError(Exception):
    pass


def read_csv(path, header):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not rows or [cell.strip() for cell in rows[0]] != header:
        raise CheckError(f"{path}: unexpected header {rows[0] if rows else 'none'}")
    if len(rows) < 2:
        raise CheckError(f"{path}: no rows")
    return rows[1:]


def read_limits(path):
    limits = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                limits[row["layer"]] = (row["kind"], float(row["grade_limit"]), row["unit"])
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read the limits {path}: {error}")
    if not limits:
        raise CheckError(f"{path}: no limits")
    return limits


class Shapes:
    """Supply wires and vias of one net, found by point."""

    def __init__(self):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)

    def add(self, table, key, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                table[(key, i, j)].append((box, item))

    def find(self, table, key, x, y):
        found = []
        for box, item in table.get((key, int(x // BUCKET), int(y // BUCKET)), []):
            x0, y0, x1, y1 = box
            if x0 - SLACK <= x <= x1 + SLACK and y0 - SLACK <= y <= y1 + SLACK:
                found.append((box, item))
        return found


    def near(self, table, key, x0, y0, x1, y1):
        """Shapes that overlap the box of a piece, widened by NEAR."""
        left, right = min(x0, x1) - NEAR, max(x0, x1) + NEAR
        bottom, top = min(y0, y1) - NEAR, max(y0, y1) + NEAR
        found = {}
        for i in range(int(left // BUCKET), int(right // BUCKET) + 1):
            for j in range(int(bottom // BUCKET), int(top // BUCKET) + 1):
                for box, item in table.get((key, i, j), []):
                    if box[0] <= right and box[2] >= left and box[1] <= top and box[3] >= bottom:
                        found[box] = item
        return list(found.items())


def read_shapes(path):
    nets = defaultdict(Shapes)
    for number, row in enumerate(read_csv(path, SHAPE_HEADER), 2):
        try:
            net, kind, layer, bottom, top = row[:5]
            cuts = int(row[5])
            box = tuple(float(value) for value in row[6:10])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unreadable row {row}")
        if kind == "via":
            nets[net].add(nets[net].vias, (bottom, top), box, (layer, cuts))
        else:
            nets[net].add(nets[net].wires, layer, box, None)
    return nets


def wire_width(shapes, layer, x0, y0, x1, y1):
    """Width of the conductor under a piece, across the direction of its current.

    A piece that no single shape holds, such as a cell's supply node joined to
    its rail, is sampled along its length, and its narrowest point counts.
    """
    horizontal = abs(x1 - x0) >= abs(y1 - y0)

    def across(box):
        return (box[3] - box[1]) if horizontal else (box[2] - box[0])

    ends = {box for box, _ in shapes.find(shapes.wires, layer, x1, y1)}
    whole = [box for box, _ in shapes.find(shapes.wires, layer, x0, y0) if box in ends]
    if whole:
        return max(across(box) for box in whole)

    steps = min(MAX_SAMPLES, max(2, int(max(abs(x1 - x0), abs(y1 - y0)) / SAMPLE_STEP) + 1))
    narrowest = None
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step / steps
        y = y0 + (y1 - y0) * step / steps
        boxes = [box for box, _ in shapes.find(shapes.wires, layer, x, y)]
        if not boxes:
            return None
        width = max(across(box) for box in boxes)
        narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest


def judge(label, path, shapes, limits):
    """Worst use of the limit on each layer and via layer; returns the rows over it and those unjudged."""
    worst = {}
    over = 0
    unjudged = []
    for number, row in enumerate(read_csv(path, CURRENT_HEADER), 2):
        try:
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
            current_ma = abs(float(row[6])) * 1000.0
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unreadable row {row}")

        if layer0 == layer1:
            width = wire_width(shapes, layer0, x0, y0, x1, y1)
            if width is None:
                unjudged.append(f"{layer0} wire ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
                continue
            name, amount, unit = layer0, current_ma / width, "mA/um"
        else:
            # The solver may join a via to nodes beside it, so the via is
            # sought at either end, and else among those next to the piece,
            # where the one with the fewest cuts counts.
            vias = shapes.find(shapes.vias, (layer0, layer1), x0, y0) or \
                shapes.find(shapes.vias, (layer0, layer1), x1, y1)
            if not vias:
                near = shapes.near(shapes.vias, (layer0, layer1), x0, y0, x1, y1)
                vias = sorted(near, key=lambda found: found[1][1])[:1]
            if not vias:
                unjudged.append(f"{layer0} to {layer1} via at ({x0:.2f}, {y0:.2f})")
                continue
            name = vias[0][1][0]
            cuts = sum(item[1] for _, item in vias)
            if cuts <= 0:
                unjudged.append(f"{name} at ({x0:.2f}, {y0:.2f}) has no cuts")
                continue
            amount, unit = current_ma / cuts, "mA/cut"

        if name not in limits:
            unjudged.append(f"no limit for {name}")
            continue
        limit = limits[name][1]
        ratio = amount / limit
        if ratio > 1.0:
            over += 1
        if name not in worst or ratio > worst[name][0]:
            worst[name] = (ratio, amount, limit, unit, x0, y0)

    for name in sorted(worst, key=lambda layer: list(limits).index(layer) if layer in limits else 99):
        ratio, amount, limit, unit, x, y = worst[name]
        verdict = "over" if ratio > 1.0 else "ok"
        print(f"current density {label}: {name:10s} worst {amount:8.4f} {unit} against {limit:g} "
              f"({100 * ratio:5.1f}%) at ({x:.2f}, {y:.2f}) {verdict}")
    return over, unjudged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", nargs=2, action="append", metavar=("LABEL", "CSV"), required=True,
                        help="wire currents of one net in one mode (label MODE:NET), as the grid analysis writes them")
    parser.add_argument("--shapes", required=True, help="supply wires and vias of the database the modes ran on")
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    failed = False
    try:
        limits = read_limits(args.limits)
        shapes = read_shapes(args.shapes)
        for label, path in args.current:
            net = label.split(":")[-1]
            if net not in shapes:
                raise CheckError(f"no supply shapes of {net} for {label}")
            over, unjudged = judge(label, path, shapes[net], limits)
            if over:
                print(f"current density {label}: {over} pieces over the limit")
                failed = True
            if unjudged:
                print(f"current density {label}: {len(unjudged)} pieces could not be judged, first {unjudged[0]}")
                failed = True
    except CheckError as error:
        print(f"current density: FAIL: {error}")
        return 1

    print("current density: FAIL" if failed else "current density: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
