#!/usr/bin/env python3
# Setup and hold of the ECO's paths against the base's margins

import argparse
import sys


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise ValueError("%s:%d: %d fields where 8 are expected" % (path, number, len(fields)))
            point, kind, mode, corner, side, slack, start, end = fields
            rows.append({"point": point, "kind": kind, "mode": mode, "corner": corner, "side": side,
                         "slack": None if slack == "none" else float(slack), "start": start, "end": end})
    if not rows:
        raise ValueError("%s holds no path" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, help="one mode at one corner")
    parser.add_argument("--setup", type=float, default=0.80, help="least setup slack at slow, ns")
    parser.add_argument("--hold", type=float, default=0.15, help="least hold slack at fast, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    try:
        for path in args.table:
            rows.extend(read_table(path))
    except (OSError, ValueError) as error:
        sys.exit("eco_timing: %s" % error)

    lines = ["Written by scripts/eco_timing.py", "",
             "Paths through the ECO's cells on the routed ECO layout, extracted wires,",
             "setup at slow (maximum RC) and hold at fast (minimum RC).", ""]
    failures = []
    summary = {}
    for row in rows:
        key = (row["mode"], row["corner"], row["side"])
        limit = args.setup if row["side"] == "max" else args.hold
        if row["slack"] is None:
            failures.append("%s (%s) has no timed path in %s at %s" % (row["point"], row["kind"], row["mode"],
                                                                       row["corner"]))
            continue
        worst = summary.get(key)
        if worst is None or row["slack"] < worst["slack"]:
            summary[key] = row
        if row["slack"] < limit:
            failures.append("%s (%s) %s in %s at %s: %.4f ns, below %.2f ns (%s to %s)" % (
                row["point"], row["kind"], "setup" if row["side"] == "max" else "hold", row["mode"],
                row["corner"], row["slack"], limit, row["start"], row["end"]))

    lines.append("%-6s %-6s %-6s %9s %9s  %s" % ("mode", "corner", "check", "worst ns", "target", "path"))
    for (mode, corner, side), row in sorted(summary.items()):
        limit = args.setup if side == "max" else args.hold
        lines.append("%-6s %-6s %-6s %9.4f %9.2f  %s to %s" % (mode, corner, "setup" if side == "max" else "hold",
                                                             row["slack"], limit, row["start"], row["end"]))
    lines += ["", "%-44s %-8s %-6s %-6s %9s  %s" % ("point", "search", "mode", "corner", "slack ns", "endpoint")]
    for row in sorted(rows, key=lambda row: (row["point"], row["kind"], row["mode"], row["corner"])):
        lines.append("%-44s %-8s %-6s %-6s %9s  %s" % (row["point"], row["kind"], row["mode"], row["corner"],
                                                      "none" if row["slack"] is None else "%.4f" % row["slack"],
                                                      row["end"]))
    lines.append("")
    if failures:
        lines.append("FAIL  %d paths miss the targets" % len(failures))
        lines += ["  " + failure for failure in failures]
    else:
        lines.append("PASS  every path through the ECO meets setup %.2f ns and hold %.2f ns" % (args.setup, args.hold))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
