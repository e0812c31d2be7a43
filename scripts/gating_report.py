#!/usr/bin/env python3
"""Worst clock-gate enable slack for each mode, corner and check, from the gating tables of a layout session."""

import argparse
import sys
from pathlib import Path


def read_table(path):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"gating report: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            sys.exit(f"gating report: {path}:{number}: unreadable line")
        try:
            slack = float(fields[1])
        except ValueError:
            sys.exit(f"gating report: {path}:{number}: slack is not a number")
        rows.append((fields[0], slack, fields[2], fields[3]))
    if not rows:
        sys.exit(f"gating report: {path}: no gate enable")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "TSV"))
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()

    lines = ["mode   corner  check  gates  worst slack, ns  under 0.15 ns", "-----  ------  -----  -----  ---------------  -------------"]
    worst_paths = []
    negative = 0
    for mode, corner, path in args.table:
        rows = read_table(path)
        for side, check in (("max", "setup"), ("min", "hold")):
            chosen = sorted((row for row in rows if row[0] == side), key=lambda row: row[1])
            if not chosen:
                sys.exit(f"gating report: {path}: no {check} check")
            negative += sum(1 for row in chosen if row[1] < 0)
            lines.append(f"{mode:5s}  {corner:6s}  {check:5s}  {len(chosen):5d}  {chosen[0][1]:+15.3f}  "
                         f"{sum(1 for row in chosen if row[1] < 0.15):13d}")
            for row in chosen[:args.worst]:
                worst_paths.append(f"{mode} {corner} {check} {row[1]:+.3f} ns: {row[2]} -> {row[3]}")
    print("\n".join(lines + ["", "Worst enables"] + worst_paths))
    if negative:
        print(f"gating report: {negative} enable checks with negative slack")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
