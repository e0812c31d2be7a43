#!/usr/bin/env python3
"""Writes a copy of a timing model with some arcs moved, for the comparison to reject."""

import argparse
import re
import sys
from pathlib import Path

TABLE = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{\s*values\()([^;]*)(\);)")


def shifted(table, offset):
    head, numbers, tail = table.groups()
    return head + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group()) + offset:.5f}", numbers) + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("skew", help="lines of pin, timing type and offset in ns")
    parser.add_argument("liberty")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.liberty).read_text()
    for line in Path(args.skew).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        pin, timing_type, offset = line.split()
        start = text.find(f'pin("{pin}")')
        if start < 0:
            print(f"no pin {pin} in {args.liberty}")
            return 1
        end = re.compile(r"\n    (pin|bus)\(").search(text, start + 1)
        end = end.start() if end else len(text)
        groups = re.split(r"(?=\btiming\(\))", text[start:end])
        moved = 0
        for index, group in enumerate(groups):
            if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group):
                groups[index], count = TABLE.subn(lambda table: shifted(table, float(offset)), group)
                moved += count
        if not moved:
            print(f"no {timing_type} table on {pin} in {args.liberty}")
            return 1
        text = text[:start] + "".join(groups) + text[end:]
        print(f"moved {moved} tables of {pin} {timing_type} by {offset} ns")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
