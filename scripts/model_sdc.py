#!/usr/bin/env python3
"""Writes a mode's constraints for the timing models, without the boundary's driving cells."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")


def commands(path):
    """Lines of the file, each command joined with its continuation lines."""
    joined = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        joined.append(pending)
        pending = ""
    if pending:
        joined.append(pending)
    return joined


def flatten(path, dropped, seen):
    if path in seen:
        raise ValueError(f"{path} sources itself")
    seen = seen | {path}
    lines = [f"# from {path}"]
    for command in commands(path):
        sourced = SOURCE.match(command)
        if sourced:
            lines += flatten(sourced.group(1), dropped, seen)
        elif DRIVING_CELL.match(command):
            dropped.append(f"{path}: {command.strip()}")
        else:
            lines.append(command)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="mode SDC, read from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The top's own buffers drive the block's pins, and write_timing_model
    # would count a driving cell into every arc, the clock pins' too.
    dropped = []
    try:
        lines = flatten(args.sdc, dropped, set())
    except (OSError, ValueError) as error:
        print(f"FAIL  model constraints: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in dropped:
        print(f"dropped {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
