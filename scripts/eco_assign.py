#!/usr/bin/env python3
# Spare cells for the mapped ECO patch, and the connections that the router makes

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

import eco_logic
from eco_patch import liberty_files

TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = text.index("\n" + name + " ")
    end = text.index("\nEND " + name, start)
    return text[start:end]


class Layout:
    """Placement and connectivity of a DEF, in um, with cells at their centres."""

    def __init__(self, path, sizes):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.masters = {}
        self.centres = {}
        self.places = {}
        component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)
        for statement in section(text, "COMPONENTS").split(";")[1:]:
            match = component.search(statement)
            if not match:
                continue
            name, master = unescape(match.group(1)), match.group(2)
            if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            x, y = float(match.group(4)) / self.dbu, float(match.group(5)) / self.dbu
            width, height = sizes.get(master, (0.0, 0.0))
            if match.group(6) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.masters[name] = master
            self.centres[name] = (x + width / 2, y + height / 2)
            self.places[name] = (match.group(4), match.group(5), match.group(6))
        pin_place = re.compile(r"-\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", re.S)
        for statement in section(text, "PINS").split(";")[1:]:
            match = pin_place.search(statement)
            if match:
                self.centres["PIN " + unescape(match.group(1))] = (float(match.group(3)) / self.dbu,
                                                                   float(match.group(4)) / self.dbu)
        self.nets = {}
        self.net_of = {}
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for statement in section(text, "NETS").split(";")[1:]:
            header = statement.split("+ ROUTED")[0].split("+ USE")[0]
            words = header.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            pins = []
            for instance, pin in connection.findall(header):
                instance = unescape(instance)
                pins.append((instance, unescape(pin)))
                self.net_of[(instance, unescape(pin))] = name
            self.nets[name] = pins

    def position(self, instance, pin):
        if instance == "PIN":
            return self.centres["PIN " + pin]
        return self.centres[instance]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def box_distance(point, box):
    x = max(box[0] - point[0], 0.0, point[0] - box[2])
    y = max(box[1] - point[1], 0.0, point[1] - box[3])
    return x + y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--netlist", required=True, help="routed netlist of the base")
    parser.add_argument("--patch", required=True, help="connections of the patch (eco_patch.py)")
    parser.add_argument("--mapped", required=True, help="patch mapped onto the spare cell types")
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--prefix", default="eco1", help="start of new net names")
    parser.add_argument("--connections", required=True)
    parser.add_argument("--points", required=True, help="spare cells to time, one a line")
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--buffer", default="sg13g2_buf_2", help="spare master that drives long nets")
    parser.add_argument("--buffer-reach", type=float, default=150.0,
                        help="um from a net's driver to its farthest load above which the net gets a buffer")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes = read_lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] +
                           sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef"))))
    cells = eco_logic.read_liberty(liberty_files())
    layout = Layout(args.def_file, sizes)
    base = eco_logic.read_verilog(args.netlist, cells)
    with open(args.patch) as handle:
        patch = json.load(handle)
    mapped = eco_logic.read_verilog(args.mapped, cells)

    # Free spares of each master
    # A logic spare is free while its inputs sit on tie cells and its output
    # is open; a spare flip-flop while its D pin sits on a tie cell.
    def tied(instance, pin):
        net = layout.net_of.get((instance, pin))
        if net is None:
            return False
        return any(layout.masters.get(other) in TIE_MASTERS for other, other_pin in layout.nets[net])

    free = {}
    spare_count = {}
    for name, master in sorted(layout.masters.items()):
        if not fnmatch.fnmatchcase(name, args.spares) or master in TIE_MASTERS:
            continue
        spare_count[master] = spare_count.get(master, 0) + 1
        cell = cells[master]
        if cell.clock_gate:
            continue
        if cell.sequential:
            usable = tied(name, "D")
        else:
            outputs_open = all(layout.net_of.get((name, pin)) is None or len(layout.nets[layout.net_of[(name, pin)]]) == 1
                               for pin in cell.outputs)
            usable = outputs_open and all(tied(name, pin) for pin in cell.inputs)
        if usable:
            free.setdefault(master, []).append(name)
    if not spare_count:
        sys.exit("eco_assign: no spare cell named %s in %s" % (args.spares, args.def_file))
    flop_masters = sorted(master for master in spare_count if cells[master].sequential and not cells[master].clock_gate)
    if patch["registers"] and not flop_masters:
        sys.exit("eco_assign: the patch has %d new registers, and the spares hold no flip-flop" %
                 len(patch["registers"]))
    if len(flop_masters) > 1:
        sys.exit("eco_assign: the spares hold %d kinds of flip-flop (%s), where one is expected" % (
            len(flop_masters), " ".join(flop_masters)))
    flop_master = flop_masters[0] if flop_masters else None

    # Spare flip-flops behind a spare clock gate on the clk_core tree and on
    # the core reset. The registers of one enable take flops behind one gate,
    # whose enable pin the patch then drives.
    def reset_root(instance_name):
        instance = base.instances[instance_name]
        net = instance.pins.get("RESET_B")
        while True:
            driver = base.drivers.get(net)
            if driver is None:
                return net
            pin = eco_logic.buffer_input(cells, base.instances[driver[0]])
            if pin is None:
                return net
            net = base.instances[driver[0]].pins[pin]

    def spare_gate(name):
        instance = base.instances[name]
        try:
            root, gates = eco_logic.clock_path(base, cells, instance, cells[instance.master].clocked_on)
        except ValueError:
            return None
        if len(gates) != 1 or not fnmatch.fnmatchcase(gates[0].name, args.spares):
            return None
        return root, gates[0].name

    def flop_fits(name, register, gate):
        found = spare_gate(name)
        if found is None or found[0] != register["clock"] or (gate is not None and found[1] != gate):
            return False
        return reset_root(name) == reset_root(register["reset_like"])

    # Physical net of every net of the mapped patch
    inputs = {item["port"]: item for item in patch["inputs"]}
    outputs = {item["port"]: item for item in patch["outputs"]}
    registers = {item["d_port"]: item for item in patch["registers"]}
    enable_ports = sorted({item["enable_port"] for item in patch["registers"]})
    registers_by_q = {item["q_port"]: item for item in patch["registers"]}
    splits = set(patch["split"])
    unknown = [port for port in mapped.inputs + mapped.outputs
               if port not in inputs and port not in outputs and port not in registers and port not in enable_ports]
    if unknown:
        sys.exit("eco_assign: ports of the mapped patch that the patch does not describe: %s" % ", ".join(unknown))
    for instance in mapped.instances.values():
        if instance.master == "=":
            sys.exit("eco_assign: the mapped patch joins ports without a cell (%s)" % instance.name)

    # Where the patch meets the base: every pin of a reused net, and the box
    # of the loads of a net that the patch drives
    anchors = {}
    for port, item in inputs.items():
        if item["kind"] == "base":
            net = item["net"]
            if net not in layout.nets:
                sys.exit("eco_assign: base net %s is not in the layout" % net)
            anchors[port] = ("near", [layout.position(*pin) for pin in layout.nets[net]])
    # A re-driven net keeps its wire from the old driver's place, where the
    # spare that now drives it should stand.
    for port, item in outputs.items():
        if item["kind"] == "redrive":
            anchors[port] = ("near", [layout.position(*item["driver"])])
            continue
        pins = [tuple(load) for load in item["loads"]]
        points = [layout.position(*pin) for pin in pins]
        box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
        anchors[port] = ("box", box)

    # First places: each cell at the mean of its anchors, each new register
    # at the mean of its cells
    mapped_nets = {}
    for instance in mapped.instances.values():
        for pin, net in instance.pins.items():
            mapped_nets.setdefault(net, []).append((instance.name, pin))
    all_points = []
    for kind, value in anchors.values():
        all_points.extend(value if kind == "near" else [((value[0] + value[2]) / 2, (value[1] + value[3]) / 2)])
    middle = (sum(p[0] for p in all_points) / len(all_points), sum(p[1] for p in all_points) / len(all_points))

    places = {}
    for instance in mapped.instances.values():
        points = []
        for net in instance.pins.values():
            if net in anchors:
                kind, value = anchors[net]
                points.extend(value if kind == "near" else [((value[0] + value[2]) / 2, (value[1] + value[3]) / 2)])
        places[instance.name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else middle
    for item in patch["registers"]:
        points = [places[name] for name, pin in mapped_nets.get(item["d_port"], []) + mapped_nets.get(item["q_port"], [])]
        places["register " + item["name"]] = (sum(p[0] for p in points) / len(points),
                                              sum(p[1] for p in points) / len(points)) if points else middle

    def cost(node, point):
        """Wire estimate of a mapped cell or new register at a point."""
        total = 0.0
        if node.startswith("register "):
            item = [entry for entry in patch["registers"] if entry["name"] == node[len("register "):]][0]
            nets = [item["d_port"], item["q_port"]]
        else:
            nets = list(mapped.instances[node].pins.values())
        for net in nets:
            if net in anchors:
                kind, value = anchors[net]
                total += min(distance(point, other) for other in value) if kind == "near" else box_distance(point, value)
            if net in registers and not node.startswith("register "):
                total += distance(point, places["register " + registers[net]["name"]])
            if net in registers_by_q and not node.startswith("register "):
                total += distance(point, places["register " + registers_by_q[net]["name"]])
            for other, pin in mapped_nets.get(net, []):
                if other != node:
                    total += distance(point, places[other])
        return total

    order = ["register " + item["name"] for item in patch["registers"]] + sorted(
        mapped.instances, key=lambda name: (-sum(1 for net in mapped.instances[name].pins.values() if net in anchors), name))
    need = {}
    for node in order:
        master = flop_master if node.startswith("register ") else mapped.instances[node].master
        need[master] = need.get(master, 0) + 1
    shortage = ["%s: %d needed, %d free of %d" % (master, count, len(free.get(master, [])), spare_count.get(master, 0))
                for master, count in sorted(need.items()) if count > len(free.get(master, []))]
    if shortage:
        sys.exit("eco_assign: spares run out: " + "; ".join(shortage))

    # Nearest free spare of each master, new registers first; the second
    # round starts again from the places that the first one chose
    chosen = {}
    gate_of_enable = {}
    for round_number in (1, 2):
        taken = set()
        gate_of_enable = {}
        for node in order:
            if node.startswith("register "):
                register = [entry for entry in patch["registers"] if entry["name"] == node[len("register "):]][0]
                enable = register["enable_port"]
                gate = gate_of_enable.get(enable)
                candidates = [name for name in free.get(flop_master, []) if name not in taken and flop_fits(name, register, gate)]
                if gate is None:
                    # a gate that no other enable took, with a flop for each register of this enable
                    width = sum(1 for entry in patch["registers"] if entry["enable_port"] == enable)
                    busy = set(gate_of_enable.values())
                    per_gate = {}
                    for name in candidates:
                        per_gate.setdefault(spare_gate(name)[1], []).append(name)
                    candidates = [name for name in candidates
                                  if spare_gate(name)[1] not in busy and len(per_gate[spare_gate(name)[1]]) >= width]
                if not candidates:
                    sys.exit("eco_assign: no free spare flip-flop behind a spare gate of the %s tree, with the reset of %s "
                             "and room for the registers of %s" % (register["clock"], register["reset_like"], enable))
            else:
                master = mapped.instances[node].master
                candidates = [name for name in free.get(master, []) if name not in taken]
                if not candidates:
                    sys.exit("eco_assign: spares of %s run out" % master)
            best = min(candidates, key=lambda name: (cost(node, layout.centres[name]), name))
            chosen[node] = best
            taken.add(best)
            places[node] = layout.centres[best]
            if node.startswith("register "):
                gate_of_enable.setdefault(register["enable_port"], spare_gate(best)[1])

    # Long nets get a spare buffer beside their driver, which then drives the
    # long wire: a spare of drive 1 (or a weak driver of the base) put 1.19
    # ns of slew at slow on a 400 um net between clusters.
    def driver_point(net):
        if net in inputs:
            item = inputs[net]
            if item["kind"] == "base":
                driver = base.drivers.get(item["net"])
                return layout.position(*driver) if driver else None
            return layout.centres[chosen["register " + item["register"]]]
        for name, pin in mapped_nets.get(net, []):
            if pin in cells[mapped.instances[name].master].outputs:
                return layout.centres[chosen[name]]
        return None

    def load_points(net):
        points = [layout.centres[chosen[name]] for name, pin in mapped_nets.get(net, [])
                  if pin in cells[mapped.instances[name].master].inputs]
        if net in outputs and outputs[net]["kind"] == "pins":
            points += [layout.position(*load) for load in outputs[net]["loads"] if load[0] != "PIN"]
        if net in registers:
            points.append(layout.centres[chosen["register " + registers[net]["name"]]])
        if net in enable_ports:
            points.append(layout.centres[gate_of_enable[net]])
        return points

    # Nets driven by a cell of the base choose their buffer first, since
    # their driver cannot move: an old driver kept for the patch stood 238 um
    # from the nearest buffer that other nets had left.
    to_buffer = {}
    for net in sorted(set(mapped_nets) | set(registers) | set(enable_ports),
                      key=lambda net: (not (net in inputs and inputs[net]["kind"] == "base"), net)):
        if net in outputs and outputs[net]["kind"] == "redrive":
            continue
        start = driver_point(net)
        points = load_points(net)
        if start is None or not points:
            continue
        # the farthest load, and the wire of a star from the driver, which
        # stood for 400 um on a NAND2 with four loads 140 um away (0.89 ns)
        reach = max(abs(point[0] - start[0]) + abs(point[1] - start[1]) for point in points)
        star = sum(abs(point[0] - start[0]) + abs(point[1] - start[1]) for point in points)
        if reach <= args.buffer_reach and star <= 2 * args.buffer_reach:
            continue
        candidates = [name for name in free.get(args.buffer, []) if name not in taken]
        if not candidates:
            sys.exit("eco_assign: spares of %s run out for a net of %.0f um" % (args.buffer, reach))
        spare = min(candidates, key=lambda name: (abs(layout.centres[name][0] - start[0]) +
                                                  abs(layout.centres[name][1] - start[1]), name))
        taken.add(spare)
        to_buffer[net] = (spare, reach)

    # Connections
    commands = ["# Written by scripts/eco_assign.py: the router's edits, one a line"]
    physical = {}
    created = []
    buffered = {}

    def load_net(net):
        """The physical net that the loads of a patch net take, behind its buffer if it has one."""
        if net not in to_buffer:
            return physical[net]
        if net not in buffered:
            spare = to_buffer[net][0]
            name = new_net("%s_%s_b" % (args.prefix, re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")))
            commands.append("untie %s A" % spare)
            commands.append("connect %s A %s" % (spare, physical[net]))
            commands.append("connect %s X %s" % (spare, name))
            buffered[net] = name
        return buffered[net]

    def new_net(name):
        if name in layout.nets or name in created:
            sys.exit("eco_assign: net %s exists already" % name)
        created.append(name)
        commands.append("net %s" % name)
        return name

    count = 0
    for port, item in sorted(inputs.items()):
        if item["kind"] == "base":
            if item["net"] in splits:
                old = new_net("%s_old_%s" % (args.prefix, re.sub(r"[^A-Za-z0-9]+", "_", item["net"]).strip("_")))
                output = [entry for entry in outputs.values() if entry["net"] == item["net"]][0]
                commands.append("release %s %s %s" % (output["driver"][0], output["driver"][1], item["net"]))
                commands.append("connect %s %s %s" % (output["driver"][0], output["driver"][1], old))
                physical[port] = old
            else:
                physical[port] = item["net"]
        else:
            flop = chosen["register " + item["register"]]
            net = layout.net_of.get((flop, "Q"))
            if net is None:
                count += 1
                net = new_net("%s_q%d" % (args.prefix, count))
                commands.append("connect %s Q %s" % (flop, net))
            physical[port] = net
    for port, item in sorted(outputs.items()):
        if item["kind"] == "redrive":
            if item["net"] not in splits:
                commands.append("release %s %s %s" % (item["driver"][0], item["driver"][1], item["net"]))
            physical[port] = item["net"]
        else:
            physical[port] = new_net("%s_%s" % (args.prefix, port))
            for instance, pin in item["loads"]:
                if instance == "PIN":
                    sys.exit("eco_assign: an output port would need a new driver (%s)" % pin)
                commands.append("release %s %s %s" % (instance, pin, item["net"]))
                commands.append("connect %s %s %s" % (instance, pin, load_net(port)))
    for port, item in sorted(registers.items()):
        net = new_net("%s_d_%s" % (args.prefix, re.sub(r"[^A-Za-z0-9]+", "_", item["name"].split("$")[0]).strip("_")))
        flop = chosen["register " + item["name"]]
        physical[port] = net
        commands.append("flop %s %s %s" % (flop, item["clock"], item["reset_like"]))
        commands.append("untie %s D" % flop)
        commands.append("connect %s D %s" % (flop, load_net(port)))
    # Each enable drives the pin of its spare gate, which gives up the spare
    # flop output that held it closed
    for port in enable_ports:
        gate = gate_of_enable[port]
        physical[port] = new_net("%s_%s" % (args.prefix, port))
        commands.append("release %s GATE %s" % (gate, layout.net_of[(gate, "GATE")]))
        commands.append("connect %s GATE %s" % (gate, load_net(port)))
    internal = sorted({net for net in mapped_nets if net not in physical})
    for index, net in enumerate(internal):
        physical[net] = new_net("%s_n%d" % (args.prefix, index + 1))
    for node in order:
        if node.startswith("register "):
            continue
        instance = mapped.instances[node]
        spare = chosen[node]
        for pin, net in sorted(instance.pins.items()):
            if pin in cells[instance.master].inputs:
                commands.append("untie %s %s" % (spare, pin))
                commands.append("connect %s %s %s" % (spare, pin, load_net(net)))
            else:
                commands.append("connect %s %s %s" % (spare, pin, physical[net]))

    with open(args.connections, "w") as handle:
        handle.write("\n".join(commands) + "\n")

    points = ["# Written by scripts/eco_assign.py: the spares in use, as the timing step lists them"]
    for node in order:
        spare = chosen[node]
        if node.startswith("register "):
            points.append("register %s" % spare)
        else:
            for pin in sorted(cells[mapped.instances[node].master].outputs):
                points.append("logic %s %s" % (spare, pin))
    for net, (spare, reach) in sorted(to_buffer.items()):
        points.append("logic %s X" % spare)
    with open(args.points, "w") as handle:
        handle.write("\n".join(points) + "\n")

    used = []
    for node in order:
        spare = chosen[node]
        if node.startswith("register "):
            stands = node[len("register "):]
            master = flop_master
        else:
            stands = "%s %s" % (mapped.instances[node].master, node)
            master = mapped.instances[node].master
        used.append({"spare": spare, "master": layout.masters[spare], "for": stands,
                     "x": round(layout.centres[spare][0], 2), "y": round(layout.centres[spare][1], 2),
                     "estimate_um": round(cost(node, layout.centres[spare]), 1)})
    for net, (spare, reach) in sorted(to_buffer.items()):
        used.append({"spare": spare, "master": layout.masters[spare], "for": "buffer of %s, %.0f um" % (net, reach),
                     "x": round(layout.centres[spare][0], 2), "y": round(layout.centres[spare][1], 2),
                     "estimate_um": round(reach, 1)})
    for port in enable_ports:
        gate = gate_of_enable[port]
        used.append({"spare": gate, "master": layout.masters[gate], "for": "clock gate, enable %s" % port,
                     "x": round(layout.centres[gate][0], 2), "y": round(layout.centres[gate][1], 2),
                     "estimate_um": 0.0})
    description = {"generator": "scripts/eco_assign.py", "spares": used, "new_nets": created,
                   "registers": {chosen[node]: node[len("register "):] for node in order if node.startswith("register ")},
                   "nets": sorted(set(physical.values())),
                   "free": {master: len(names) for master, names in sorted(free.items())},
                   "total": spare_count}
    with open(args.json, "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=True)
        handle.write("\n")

    lines = ["Written by scripts/eco_assign.py", "",
             "spares in the base: %d; free before the ECO: %d" % (sum(spare_count.values()),
                                                                  sum(len(names) for names in free.values())),
             "", "%-28s %-18s %6s %6s %s" % ("master", "", "used", "free", "of")]
    by_master = {}
    for entry in used:
        by_master[entry["master"]] = by_master.get(entry["master"], 0) + 1
    for master in sorted(spare_count):
        lines.append("%-28s %-18s %6d %6d %d" % (master, "", by_master.get(master, 0),
                                                 len(free.get(master, [])), spare_count[master]))
    lines += ["", "%-32s %-18s %9s %9s %8s  %s" % ("spare", "master", "x um", "y um", "est. um", "stands for")]
    for entry in used:
        lines.append("%-32s %-18s %9.2f %9.2f %8.1f  %s" % (entry["spare"], entry["master"], entry["x"], entry["y"],
                                                             entry["estimate_um"], entry["for"]))
    lines.append("")
    lines.append("new nets: %d, base nets touched: %d" % (len(created), len(set(physical.values())) - len(created)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
