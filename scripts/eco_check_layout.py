#!/usr/bin/env python3
# A metal-only ECO against its base: every cell as it was, and which nets were routed again

import argparse
import hashlib
import re
import sys


def section(text, name, path):
    start = text.find("\n" + name + " ")
    end = text.find("\nEND " + name, start)
    if start < 0 or end < 0:
        raise ValueError("%s has no %s section" % (path, name))
    return text[start:end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    component = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)")
    for statement in section(text, "COMPONENTS", path).split(";")[1:]:
        match = component.search(statement)
        if not match:
            continue
        found = place.search(match.group(3))
        where = found.groups() if found else ("UNPLACED",)
        cells[match.group(1)] = (match.group(2),) + tuple(where)
    nets = {}
    clocks = set()
    for statement in section(text, "NETS", path).split(";")[1:]:
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        parts = statement.split("+ ROUTED", 1)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", parts[0].split("+ USE")[0]))
        routing = parts[1] if len(parts) > 1 else ""
        if "USE CLOCK" in parts[0]:
            clocks.add(words[1])
        nets[words[1]] = (pins, hashlib.sha256(" ".join(routing.split()).encode()).hexdigest() if routing else None)
    return cells, nets, clocks


def read_violations(path):
    """Router violations as (type, nets) pairs."""
    violations = []
    with open(path) as handle:
        kind = None
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:") and kind:
                nets = [item[4:].replace("\\", "") for item in line.split()[1:] if item.startswith("net:")]
                violations.append((kind, nets))
                kind = None
    return violations


def read_antennas(path):
    """Nets that break an antenna rule in a check_antennas report."""
    nets = set()
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Net:"):
                net = line.split(None, 1)[1].strip().replace("\\", "")
            elif "VIOLATED" in line and net:
                nets.add(net)
    return nets


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--nets", help="nets that the ECO touched (flow/eco_apply.tcl's table)")
    parser.add_argument("--drc", help="router violations left after the ECO")
    parser.add_argument("--base-drc", help="router violations left in the base")
    parser.add_argument("--antennas", help="antenna report after the ECO")
    parser.add_argument("--base-antennas", help="antenna report of the base")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        base_cells, base_nets, base_clocks = read_def(args.base)
        eco_cells, eco_nets, eco_clocks = read_def(args.eco)
    except (OSError, ValueError) as error:
        sys.exit("eco_check_layout: %s" % error)
    touched = set()
    if args.nets:
        with open(args.nets) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    touched.add(unescape(line.split("\t")[0]))

    lines = ["Written by scripts/eco_check_layout.py", "", "base: %s" % args.base, "eco:  %s" % args.eco, ""]
    failures = []
    for name in sorted(set(base_cells) | set(eco_cells)):
        before, after = base_cells.get(name), eco_cells.get(name)
        if before is None:
            failures.append("cell %s added (%s)" % (name, " ".join(after)))
        elif after is None:
            failures.append("cell %s removed (%s)" % (name, " ".join(before)))
        elif before[0] != after[0]:
            failures.append("cell %s resized from %s to %s" % (name, before[0], after[0]))
        elif before[1:] != after[1:]:
            failures.append("cell %s moved from %s to %s" % (name, " ".join(before[1:]), " ".join(after[1:])))

    added = sorted(set(eco_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(eco_nets))
    rerouted = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][1] != eco_nets[name][1])
    neighbours = [name for name in rerouted if unescape(name) not in touched]
    unrouted = sorted(name for name, (pins, routing) in eco_nets.items() if pins > 1 and routing is None
                      and (name not in base_nets or base_nets[name][1] is not None))
    for name in removed:
        failures.append("net %s of the base is gone" % name)
    for name in unrouted:
        failures.append("net %s is not routed" % name)

    lines.append("cells compared: %d in the base, %d after the ECO" % (len(base_cells), len(eco_cells)))
    lines.append("nets: %d new, %d of the base routed again (%d of them not touched by the ECO)" % (
        len(added), len(rerouted), len(neighbours)))
    clocks = [name for name in rerouted if name in base_clocks]
    lines.append("clock nets routed again: %d%s" % (len(clocks), (" (%s)" % " ".join(clocks[:20])) if clocks else ""))
    if neighbours:
        lines.append("routed again beside the ECO's nets: %s" % " ".join(neighbours[:40]) +
                     (" ..." if len(neighbours) > 40 else ""))
    if args.drc:
        violations = read_violations(args.drc)
        base_violations = read_violations(args.base_drc) if args.base_drc else []
        lines.append("router violations: %d after the ECO, %d in the base" % (len(violations), len(base_violations)))
        for kind, names in violations:
            lines.append("  %s on %s%s" % (kind, " ".join(names), " (as in the base)" if (kind, names) in base_violations
                                                                     else ""))
            if (kind, names) not in base_violations or touched & set(names):
                failures.append("router violation %s on %s" % (kind, " ".join(names)))
    if args.antennas:
        antennas = read_antennas(args.antennas)
        base_antennas = read_antennas(args.base_antennas) if args.base_antennas else set()
        lines.append("antenna violations: %d nets after the ECO, %d in the base" % (len(antennas), len(base_antennas)))
        for name in sorted(antennas):
            lines.append("  %s%s" % (name, " (as in the base)" if name in base_antennas else ""))
            if name not in base_antennas:
                failures.append("antenna violation on %s" % name)
    lines.append("")
    if failures:
        lines.append("FAIL  %d differences that a metal-only ECO must not make" % len(failures))
        lines += ["  " + failure for failure in failures[:200]]
    else:
        lines.append("PASS  no cell added, removed, moved, resized or turned, and every net routed")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
