#!/usr/bin/env python3
"""Writes a mode's constraints for the timing models, without the boundary's driving cells."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")
INTERNAL = re.compile(r"\b(get_pins|get_cells|get_nets|all_registers)\b")
ASSIGNED = re.compile(r"^\s*set\s+(\w+)\s+\[")
PATH_DELAY = re.compile(r"^\s*set_(max|min)_delay\b")


def commands(path):
    """Commands of the file, each joined with its continuation lines and any open braces."""
    joined = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        if not pending.lstrip().startswith("#") and pending.count("{") > pending.count("}"):
            pending += "\n"
            continue
        joined.append(pending)
        pending = ""
    if pending:
        joined.append(pending)
    return joined


def flatten(path, dropped, seen, boundary):
    if path in seen:
        raise ValueError(f"{path} sources itself")
    seen = seen | {path}
    lines = [f"# from {path}"]
    internal = set()
    for command in commands(path):
        sourced = SOURCE.match(command)
        uses = set(re.findall(r"\$(\w+)", command))
        if sourced:
            lines += flatten(sourced.group(1), dropped, seen, boundary)
        elif DRIVING_CELL.match(command):
            dropped.append(f"{path}: {command.strip()}")
        elif boundary and (INTERNAL.search(command) or uses & internal or PATH_DELAY.match(command)):
            assigned = ASSIGNED.match(command)
            if assigned:
                internal.add(assigned.group(1))
            dropped.append(f"{path}: {' '.join(command.split())}")
        else:
            lines.append(command)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="mode SDC, read from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--boundary", action="store_true",
                        help="keep only what the top can apply at the block's pins")
    args = parser.parse_args()

    # The top's own buffers drive the block's pins, and write_timing_model
    # would count a driving cell into every arc, the clock pins' too.
    # With --boundary, exceptions on the block's inner pins go as well, and
    # so do path delays, which a timing model cannot carry: its reset arcs
    # hold the clock's insertion delay, and the block's bound on the reset
    # pins leaves it out.
    dropped = []
    try:
        lines = flatten(args.sdc, dropped, set(), args.boundary)
    except (OSError, ValueError) as error:
        print(f"FAIL  model constraints: {error}")
        return 1
    kind = "boundary constraints" if args.boundary else "constraints for the timing models"
    header = f"# Written by scripts/model_sdc.py from {args.sdc}: {kind}"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join([header] + lines) + "\n")
    for line in dropped:
        print(f"dropped {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
