#!/usr/bin/env python3
# Spare delay cells ahead of the ECO's outputs whose estimated hold is short

import argparse
import json
import math
import sys

import eco_logic
from eco_patch import liberty_files


def read_estimates(paths):
    slacks = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8:
                    raise ValueError("%s:%d: %d fields where 8 are expected" % (path, number, len(fields)))
                point, kind, mode, corner, side, slack = fields[:6]
                if side != "min":
                    raise ValueError("%s:%d: not a hold estimate" % (path, number))
                if slack == "none":
                    raise ValueError("%s:%d: %s has no timed path" % (path, number, point))
                key = (point, kind)
                slacks[key] = min(slacks.get(key, float("inf")), float(slack))
    if not slacks:
        raise ValueError("no estimate in %s" % " ".join(paths))
    return slacks


def write_netlist(path, netlist, header):
    ports = netlist.inputs + netlist.outputs
    nets = sorted({net for instance in netlist.instances.values() for net in instance.pins.values()} - set(ports))
    lines = [header, "module %s (" % netlist.name, ",\n".join("    %s" % port for port in ports), ");"]
    lines += ["    input %s;" % port for port in netlist.inputs]
    lines += ["    output %s;" % port for port in netlist.outputs]
    lines += ["    wire %s;" % net for net in nets]
    for name in sorted(netlist.instances):
        instance = netlist.instances[name]
        pins = ", ".join(".%s(%s)" % (pin, net) for pin, net in sorted(instance.pins.items()))
        lines.append("    %s %s (%s);" % (instance.master, name, pins))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True, help="patch mapped onto the spare types")
    parser.add_argument("--patch", required=True, help="connections of the patch (eco_patch.py)")
    parser.add_argument("--assignment", required=True, help="JSON of the draft assignment")
    parser.add_argument("--estimate", action="append", required=True, help="hold estimate of one mode")
    parser.add_argument("--target", type=float, default=0.15, help="hold slack to reach at fast, ns")
    parser.add_argument("--guard", type=float, required=True, help="allowance for routing, ns")
    parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--cell-delay", type=float, required=True, help="delay of one cell at fast, ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = eco_logic.read_liberty(liberty_files())
    mapped = eco_logic.read_verilog(args.mapped, cells)
    with open(args.patch) as handle:
        patch = json.load(handle)
    with open(args.assignment) as handle:
        assignment = json.load(handle)
    try:
        slacks = read_estimates(args.estimate)
    except (OSError, ValueError) as error:
        sys.exit("eco_hold: %s" % error)

    # The estimate of each output of the patch: for a new register, the paths
    # into its spare's D pin; for any other output, the paths through the
    # spare that drives it
    spare_of = {}
    for entry in assignment["spares"]:
        spare_of[entry["for"]] = entry["spare"]
    outputs = []
    for register in patch["registers"]:
        spare = spare_of[register["name"]]
        outputs.append((register["d_port"], slacks.get((spare, "to"))))
    for output in patch["outputs"]:
        driver = mapped.drivers.get(output["port"])
        if driver is None:
            sys.exit("eco_hold: output %s of the mapped patch has no driver" % output["port"])
        instance = mapped.instances[driver[0]]
        spare = spare_of["%s %s" % (instance.master, instance.name)]
        outputs.append((output["port"], slacks.get(("%s/%s" % (spare, driver[1]), "through"))))

    need = args.target + args.guard
    lines = ["Written by scripts/eco_hold.py", "",
             "Hold at fast estimated from placement before routing, worst of both modes.",
             "A delay cell (%s, %.2f ns at fast) goes ahead of each output whose" % (args.cell, args.cell_delay),
             "estimate lies below the target of %.2f ns plus %.2f ns for routing." % (args.target, args.guard), "",
             "%-52s %9s %6s" % ("output", "est. ns", "cells")]
    added = 0
    for port, slack in outputs:
        if slack is None:
            sys.exit("eco_hold: no hold estimate for output %s" % port)
        count = max(0, math.ceil((need - slack) / args.cell_delay))
        lines.append("%-52s %9.4f %6d" % (port, slack, count))
        if not count:
            continue
        driver = mapped.drivers[port]
        instance = mapped.instances[driver[0]]
        previous = "hold_%s_0" % port
        instance.pins[driver[1]] = previous
        for index in range(count):
            name = "hold_%s_%d" % (port, index + 1)
            target = port if index == count - 1 else "hold_%s_%d" % (port, index + 1)
            delay = eco_logic.Instance(name, args.cell)
            delay.pins = {"A": previous, "X": target}
            mapped.instances[name] = delay
            previous = target
            added += 1
    lines += ["", "delay cells added: %d" % added]
    write_netlist(args.out, mapped, "// Written by scripts/eco_hold.py from %s" % args.mapped)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
