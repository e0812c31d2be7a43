#!/usr/bin/env python3
# Spares that an ECO uses, and the routed length of every net that it made or touched

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--assignment", required=True, help="JSON of scripts/eco_assign.py")
    parser.add_argument("--nets", required=True, help="net table of flow/eco_apply.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.assignment) as handle:
        assignment = json.load(handle)
    nets = []
    with open(args.nets) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("eco_report: %s:%d: %d fields where 4 are expected" % (args.nets, number, len(fields)))
            nets.append((fields[0].replace("\\", ""), fields[1], int(fields[2]), float(fields[3])))
    if not nets:
        sys.exit("eco_report: %s lists no net" % args.nets)

    lines = ["Written by scripts/eco_report.py", "", "Spares in use", ""]
    lines.append("%-30s %-22s %9s %9s  %s" % ("spare", "master", "x um", "y um", "stands for"))
    counts = {}
    for entry in assignment["spares"]:
        counts[entry["master"]] = counts.get(entry["master"], 0) + 1
        lines.append("%-30s %-22s %9.2f %9.2f  %s" % (entry["spare"], entry["master"], entry["x"], entry["y"],
                                                      entry["for"]))
    lines += ["", "%-22s %6s %6s %6s" % ("master", "used", "free", "spares")]
    for master in sorted(assignment["total"]):
        lines.append("%-22s %6d %6d %6d" % (master, counts.get(master, 0), assignment["free"].get(master, 0),
                                           assignment["total"][master]))
    lines.append("%-22s %6d" % ("total", sum(counts.values())))

    new = [net for net in nets if net[1] == "new"]
    base = [net for net in nets if net[1] == "base"]
    lines += ["", "New nets, routed", "", "%-52s %5s %10s" % ("net", "pins", "length um")]
    for name, kind, pins, length in sorted(new):
        lines.append("%-52s %5d %10.1f" % (name, pins, length))
    lines.append("%-52s %5s %10.1f" % ("total", "", sum(net[3] for net in new)))
    lines += ["", "Nets of the base with new pins or drivers, routed again", "",
              "%-52s %5s %10s" % ("net", "pins", "length um")]
    for name, kind, pins, length in sorted(base):
        lines.append("%-52s %5d %10.1f" % (name, pins, length))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
