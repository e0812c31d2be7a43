#!/usr/bin/env python3
"""Worst static drop of each supply from the grid analysis' pin voltages."""

import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def worst_drop(path, supply, ground):
    """Largest drop from the rail's own voltage, in volts, with its pin."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not rows or [cell.strip() for cell in rows[0]] != HEADER or len(rows) < 2:
        raise CheckError(f"{path}: not a pin voltage table")
    worst = None
    for number, row in enumerate(rows[1:], 2):
        try:
            volts = float(row[5])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unreadable row {row}")
        drop = volts if ground else supply - volts
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], float(row[3]), float(row[4]))
    return worst


def annotated_pins(path):
    """Pins whose activity was read from the activity file, from report_activity_annotation."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    match = re.search(r"^\s*saif\s+(\d+)\s*$", text, re.M)
    if not match:
        raise CheckError(f"{path}: no count of pins read from the activity file")
    return int(match.group(1))


def activity_pins(path):
    """Pins that the activity file names."""
    try:
        return len(re.findall(r"\(NET \(", Path(path).read_text()))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", nargs=2, metavar=("NET", "CSV"), required=True)
    parser.add_argument("--ground", nargs=2, metavar=("NET", "CSV"), required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--annotation", help="activity annotation report of the power run")
    parser.add_argument("--activity", help="the activity file that the power run read")
    parser.add_argument("--label", default="ir")
    args = parser.parse_args()
    if bool(args.annotation) != bool(args.activity):
        parser.error("--annotation and --activity go together")

    failed = False
    try:
        if args.annotation and args.activity:
            named = activity_pins(args.activity)
            read = annotated_pins(args.annotation)
            print(f"{args.label}: {read} of the {named} pins in the activity file found in the design")
            failed |= read < named or named == 0
        for (net, path), ground in ((args.power, False), (args.ground, True)):
            drop, instance, x, y = worst_drop(path, args.supply, ground)
            percent = 100.0 * drop / args.supply
            verdict = "over" if percent > args.limit_pct else "ok"
            print(f"{args.label}: {net} worst drop {1000 * drop:.2f} mV, {percent:.2f}% of {args.supply} V "
                  f"against {args.limit_pct}%, at {instance} ({x:.1f}, {y:.1f}) {verdict}")
            failed |= percent > args.limit_pct
    except CheckError as error:
        print(f"{args.label}: FAIL: {error}")
        return 1

    print(f"{args.label}: FAIL" if failed else f"{args.label}: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
