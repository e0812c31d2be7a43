#!/usr/bin/env python3
# Functional patch of an ECO: changed endpoints between the routed base and the new netlist

import argparse
import fnmatch
import glob
import json
import os
import re
import sys
import time

import eco_logic

CONSTANTS = {"scan_en": 0, "test_mode": 0}


def liberty_files():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")] + \
        sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib")))


class Design:
    """A netlist with its simulation, and the next state of every register."""

    def __init__(self, path, cells, width, seed, names=None):
        self.netlist = eco_logic.read_verilog(path, cells)
        for old, new in (names or {}).items():
            instance = self.netlist.instances.pop(old, None)
            if instance is None or new in self.netlist.instances:
                raise ValueError("cannot rename %s to %s in %s" % (old, new, path))
            instance.name = new
            self.netlist.instances[new] = instance
            for table in (self.netlist.drivers, self.netlist.loads):
                for key, value in table.items():
                    if isinstance(value, tuple) and value[0] == old:
                        table[key] = (new, value[1])
                    elif isinstance(value, list):
                        table[key] = [(new, pin) if name == old else (name, pin) for name, pin in value]
        self.cells = cells
        self.simulation = eco_logic.Simulation(self.netlist, cells, width, CONSTANTS, seed).run()
        self.mask = self.simulation.mask

    def word(self, net):
        return self.simulation.word(net)

    def enable_word(self, instance):
        """Clock root and the word of the enables of every gate ahead of a register."""
        cell = self.cells[instance.master]
        clock_pin = cell.clocked_on if cell.state == "ff" else None
        if clock_pin is None:
            return None, self.mask
        root, gates = eco_logic.clock_path(self.netlist, self.cells, instance, clock_pin)
        word = self.mask
        for gate in gates:
            gate_cell = self.cells[gate.master]
            enable = 0
            for pin in gate_cell.gate_pins:
                enable |= self.simulation.pin_word(gate, pin)
            word &= enable
        return root, word

    def next_state(self, instance):
        """Data word, enable word, next-state word and clock root of a flip-flop."""
        cell = self.cells[instance.master]
        data = self.simulation.function_word(instance, cell.next_state)
        state = self.simulation.random_word(instance.name)
        root, enable = self.enable_word(instance)
        return data, enable, (enable & data) | (~enable & self.mask & state), root

    def root_net(self, net):
        """The net at the head of a chain of buffers."""
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return net
            instance = self.netlist.instances[driver[0]]
            pin = eco_logic.buffer_input(self.cells, instance)
            if pin is None:
                return net
            net = instance.pins[pin]

    def leaf_loads(self, net):
        """Every load pin of a net, through its buffers."""
        loads = []
        for instance_name, pin in self.netlist.loads.get(net, []):
            instance = self.netlist.instances[instance_name]
            buffer_pin = eco_logic.buffer_input(self.cells, instance)
            if buffer_pin == pin:
                for out_pin, out_net in instance.pins.items():
                    if out_pin != pin:
                        loads.extend(self.leaf_loads(out_net))
            else:
                loads.append((instance_name, pin))
        for port in self.netlist.outputs:
            if port == net:
                loads.append(("PIN", port))
        return loads


def flip_flops(design, spare_pattern):
    found = {}
    for name, instance in design.simulation.registers.items():
        if fnmatch.fnmatchcase(name, spare_pattern):
            continue
        found[name] = instance
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--module", default="eco1_patch")
    parser.add_argument("--spares", default="spare_*", help="instance names of the spare cells")
    parser.add_argument("--inserted", default="scan_out*",
                        help="output ports that layout adds or rewires, not compared")
    parser.add_argument("--width", type=int, default=8192, help="random input vectors, simulated side by side")
    parser.add_argument("--seed", default="eco1")
    parser.add_argument("--rename", help="JSON of scripts/eco_assign.py: spare flip-flops by register name")
    parser.add_argument("--expect-equal", action="store_true",
                        help="only compare, and fail on any change")
    parser.add_argument("--verilog")
    parser.add_argument("--json")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    if not args.expect_equal and not (args.verilog and args.json):
        sys.exit("eco_patch: --verilog and --json are needed unless --expect-equal is given")
    names = {}
    if args.rename:
        with open(args.rename) as handle:
            names = json.load(handle)["registers"]
    cells = eco_logic.read_liberty(liberty_files())
    base = Design(args.base, cells, args.width, args.seed, names)
    new = Design(args.new, cells, args.width, args.seed)
    mask = base.mask
    lines = ["Written by scripts/eco_patch.py", "",
             "base: %s, %d cells" % (args.base, len(base.netlist.instances)),
             "new:  %s, %d cells" % (args.new, len(new.netlist.instances)),
             "random vectors: %d, seed %s" % (args.width, args.seed), ""]

    # Endpoints of both netlists
    base_registers = flip_flops(base, args.spares)
    new_registers = flip_flops(new, args.spares)
    added = sorted(set(new_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(new_registers))
    removed_flops = [name for name in removed if cells[base_registers[name].master].state == "ff"]
    if removed_flops:
        sys.exit("eco_patch: registers of the base that the new netlist lacks: %s" % ", ".join(removed_flops[:10]))

    changed = []
    for name in sorted(set(base_registers) & set(new_registers)):
        base_instance, new_instance = base_registers[name], new_registers[name]
        if cells[new_instance.master].state != "ff":
            continue
        base_data, base_enable, base_next, base_root = base.next_state(base_instance)
        new_data, new_enable, new_next, new_root = new.next_state(new_instance)
        if base_root != new_root:
            sys.exit("eco_patch: register %s moves from clock %s to %s" % (name, base_root, new_root))
        if base_next != new_next:
            changed.append(("register", name))
    if set(base.netlist.outputs) != set(new.netlist.outputs) or set(base.netlist.inputs) != set(new.netlist.inputs):
        sys.exit("eco_patch: the ports differ")
    for port in base.netlist.outputs:
        if fnmatch.fnmatchcase(port, args.inserted):
            continue
        if base.word(port) != new.word(port):
            changed.append(("port", port))
    macro_pins = []
    for name, base_instance in base.simulation.macros.items():
        new_instance = new.simulation.macros.get(name)
        if new_instance is None:
            sys.exit("eco_patch: macro %s is missing in the new netlist" % name)
        cell = cells[base_instance.master]
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                continue
            if base.simulation.pin_word(base_instance, pin) != new.simulation.pin_word(new_instance, pin):
                macro_pins.append("%s/%s" % (name, pin))
    if macro_pins:
        sys.exit("eco_patch: macro inputs changed, which this script does not patch: %s" % ", ".join(macro_pins[:5]))

    lines.append("Endpoints")
    lines.append("registers compared: %d, output ports: %d, macro input pins: %d" % (
        len(set(base_registers) & set(new_registers)), len(base.netlist.outputs),
        sum(len([pin for pin in cells[instance.master].inputs if pin not in cells[instance.master].clock_pins])
            for instance in base.simulation.macros.values())))
    lines.append("new registers: %d" % len(added))
    for name in added:
        lines.append("  %s" % name)
    lines.append("base registers missing in the new netlist: %d (latches, which only shift)" % len(removed))
    lines.append("changed endpoints: %d" % len(changed))
    for kind, name in changed:
        lines.append("  %s %s" % (kind, name))
    lines.append("")
    if args.expect_equal:
        if names:
            lines.append("spare flip-flops compared as the new registers: %d" % len(names))
        lines.append("Random simulation compares the netlists; it proves nothing. The proof is the")
        lines.append("equivalence check of the final netlist.")
        if changed or added:
            lines.append("FAIL  %d endpoints differ and %d registers are missing" % (len(changed), len(added)))
        else:
            lines.append("PASS  every register and output port agrees on %d random vectors" % args.width)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1 if changed or added else 0)
    if not changed and not added:
        sys.exit("eco_patch: no change found between the netlists")

    # Base nets by word
    # Clock nets and constants are not reused: a data net of the new netlist
    # that happens to be constant over the random vectors may still not be.
    clock_words = set()
    for port in base.netlist.inputs:
        if port.startswith("clk"):
            clock_words.add(base.word(port))
    for instance in base.simulation.gates.values():
        for net in instance.pins.values():
            if net in base.simulation.variables:
                clock_words.add(base.word(net))
    by_word = {}
    for net, word in base.simulation.values.items():
        if word in (0, mask) or word in clock_words or net.startswith("1'b"):
            continue
        by_word.setdefault(word, []).append(net)

    # Targets: the function that each changed endpoint must get, as a net of
    # the new netlist, and the base pins that take it
    targets = []
    for kind, name in changed:
        if kind == "port":
            targets.append({"kind": "port", "name": name, "new_net": name, "base_net": name,
                            "mux": None})
            continue
        base_instance, new_instance = base_registers[name], new_registers[name]
        base_data, base_enable, base_next, root = base.next_state(base_instance)
        new_data, new_enable, new_next, root = new.next_state(new_instance)
        if "D" not in base_instance.pins or "D" not in new_instance.pins:
            sys.exit("eco_patch: register %s has no D pin" % name)
        state = base.simulation.random_word(name)
        if ((base_enable & new_data) | (~base_enable & mask & state)) == new_next and \
                new.word(new_instance.pins["D"]) == new_data:
            targets.append({"kind": "register", "name": name, "new_net": new_instance.pins["D"],
                            "base_net": base_instance.pins["D"], "mux": None})
        elif base_enable == mask:
            targets.append({"kind": "register", "name": name, "new_net": None,
                            "base_net": base_instance.pins["D"], "mux": new_instance})
        else:
            sys.exit("eco_patch: register %s changes its clock gate enable, which needs a new gate" % name)

    # Endpoints that share a base net through its buffers
    groups = {}
    for target in targets:
        head = base.root_net(target["base_net"])
        groups.setdefault(head, []).append(target)
    outputs = []
    for head, members in sorted(groups.items()):
        leaves = sorted(base.leaf_loads(head))
        wanted = sorted(("PIN", member["name"]) if member["kind"] == "port" else (member["name"], "D")
                        for member in members)
        words = {new.word(member["new_net"]) if member["mux"] is None else ("mux", member["name"])
                 for member in members}
        driver = base.netlist.drivers.get(head)
        if leaves == wanted and len(words) == 1 and driver is not None:
            outputs.append({"kind": "redrive", "net": head, "driver": list(driver),
                            "loads": [list(load) for load in leaves], "members": members})
        else:
            for member in members:
                pin = ["PIN", member["name"]] if member["kind"] == "port" else [member["name"], "D"]
                outputs.append({"kind": "pins", "net": member["base_net"], "loads": [pin], "members": [member]})

    # A re-driven net whose old driver is an inverter or a buffer keeps that
    # driver, which the base sized for the net's wire and loads: the patch
    # drives the driver's input instead, inverted through an inverter. A
    # spare of drive 1 in the old driver's place broke the slew limit on the
    # queue's push-word nets (2.07 ns at slow).
    changed_nets = set()
    for output in outputs:
        if output["kind"] != "redrive":
            continue
        instance = base.netlist.instances[output["driver"][0]]
        cell = cells.get(instance.master)
        if cell is None or cell.sequential or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            continue
        function = list(cell.outputs.values())[0]
        pin = cell.inputs[0]
        if function not in (pin, "!%s" % pin, "!(%s)" % pin):
            continue
        pending = [output["net"]]
        while pending:
            net = pending.pop()
            changed_nets.add(net)
            for instance_name, load_pin in base.netlist.loads.get(net, []):
                load = base.netlist.instances[instance_name]
                if eco_logic.buffer_input(cells, load) == load_pin:
                    pending.extend(out_net for out_pin, out_net in load.pins.items() if out_pin != load_pin)
        output.update({"kind": "pins", "through": output["net"], "net": instance.pins[pin],
                       "loads": [[instance.name, pin]], "invert": function != pin})

    # Nets whose function the patch changes: the re-driven nets and their
    # buffers. Only the head of such a tree can be reused, and then its old
    # driver keeps a net of its own for the patch.
    redriven = {}
    for output in outputs:
        if output["kind"] == "redrive":
            pending = [output["net"]]
            while pending:
                net = pending.pop()
                redriven[net] = output["net"]
                for instance_name, pin in base.netlist.loads.get(net, []):
                    instance = base.netlist.instances[instance_name]
                    if eco_logic.buffer_input(cells, instance) == pin:
                        pending.extend(out_net for out_pin, out_net in instance.pins.items() if out_pin != pin)

    # Walk back from each target to nets of the base
    patch_cells = []
    reused = {}
    constants = {}
    seen = set()
    new_register_nets = {}
    for name in added:
        instance = new_registers[name]
        if cells[instance.master].state != "ff":
            sys.exit("eco_patch: new register %s is not a flip-flop" % name)
        new_register_nets[instance.pins["Q"]] = name

    def base_match(net):
        word = new.word(net)
        for candidate_word, inverted in ((word, False), (word ^ mask, True)):
            nets = [item for item in by_word.get(candidate_word, []) if item not in changed_nets]
            if nets:
                nets = sorted({redriven.get(item, item) for item in nets})
                # a net with room for another load, the head of a buffer
                # chain, then the shortest name: a ninth load broke the
                # kit's fanout limit
                heads = sorted(nets, key=lambda item: (len(base.netlist.loads.get(item, [])) >= 8,
                                                       base.root_net(item) != item, len(item), item))
                if len(base.netlist.loads.get(heads[0], [])) >= 8:
                    continue
                return heads[0], inverted
        return None

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        if net.startswith("1'b"):
            constants[net] = int(net[-1])
            return
        driver = new.netlist.drivers.get(net)
        if driver is not None:
            cell = cells.get(new.netlist.instances[driver[0]].master)
            if cell is not None and not cell.inputs and cell.outputs.get(driver[1]) in ("0", "1"):
                constants[net] = int(cell.outputs[driver[1]])
                return
        if net in new_register_nets:
            return
        match = base_match(net)
        if match:
            reused[net] = match
            return
        if net in new.simulation.variables:
            sys.exit("eco_patch: %s (%s) of the new netlist has no net in the base" % (
                net, new.simulation.variables[net]))
        if driver is None:
            sys.exit("eco_patch: net %s has no driver" % net)
        instance = new.netlist.instances[driver[0]]
        patch_cells.append(instance)
        for pin, input_net in sorted(instance.pins.items()):
            if pin in cells[instance.master].inputs:
                walk(input_net)

    for target in targets:
        if target["mux"] is None:
            walk(target["new_net"])
    register_parts = {}
    for name in added + [target["name"] for target in targets if target["mux"] is not None]:
        instance = new_registers[name]
        root, gates = eco_logic.clock_path(new.netlist, cells, instance, cells[instance.master].clocked_on)
        enables = []
        for gate in gates:
            for pin in cells[gate.master].gate_pins:
                enables.append(gate.pins[pin])
        data_net = instance.pins["D"]
        if cells[instance.master].next_state != "D":
            sys.exit("eco_patch: register %s is not a plain flip-flop" % name)
        for net in enables + [data_net]:
            walk(net)
        register_parts[name] = {"clock": root, "enables": enables, "gates": [gate.name for gate in gates],
                                "data": data_net}

    # Module text
    used = set()

    def port_name(prefix, net):
        text = prefix + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
        name = text
        count = 1
        while name in used:
            count += 1
            name = "%s_%d" % (text, count)
        used.add(name)
        return name

    local = {}
    inputs = []
    assigns = []
    for net, (base_net, inverted) in sorted(reused.items()):
        existing = [item for item in inputs if item["net"] == base_net]
        if existing:
            port = existing[0]["port"]
        else:
            port = port_name("in_", base_net)
            inputs.append({"port": port, "net": base_net, "kind": "base"})
        local[net] = ("~%s" % port) if inverted else port
    # A new register behind a clock gate keeps its enable: the enable becomes
    # an output of its own, for the gate of the spare group that takes the
    # register, and registers with the same enables share one output.
    registers = []
    enable_ports = {}
    for name in added:
        instance = new_registers[name]
        q_port = port_name("q_", name.split("$")[0])
        d_port = port_name("d_", name.split("$")[0])
        enables = tuple(register_parts[name]["enables"])
        if not enables:
            sys.exit("eco_patch: new register %s is not behind a clock gate, and the spare registers are" % name)
        if enables not in enable_ports:
            enable_ports[enables] = port_name("en_", name.split("$")[0])
        local[instance.pins["Q"]] = q_port
        inputs.append({"port": q_port, "net": None, "kind": "register", "register": name})
        reference = [other for other, other_instance in sorted(new_registers.items())
                     if other in base_registers and other_instance.pins.get("RESET_B") == instance.pins.get("RESET_B")]
        if not reference:
            sys.exit("eco_patch: no register of the base shares the reset of %s" % name)
        prefix = name.rsplit(".", 1)[0]
        reference.sort(key=lambda other: (not other.startswith(prefix), other))
        registers.append({"name": name, "d_port": d_port, "q_port": q_port, "enable_port": enable_ports[enables],
                          "clock": register_parts[name]["clock"], "gates": register_parts[name]["gates"],
                          "reset_like": reference[0]})
    for net, value in constants.items():
        local[net] = "1'b%d" % value

    def wire(net):
        if net not in local:
            local[net] = port_name("n_", net)
        return local[net]

    for instance in sorted(patch_cells, key=lambda item: item.name):
        cell = cells[instance.master]
        for pin, function in sorted(cell.outputs.items()):
            net = instance.pins.get(pin)
            if net is None:
                continue
            tree = eco_logic.parse_function(function)
            text = eco_logic.tree_verilog(tree, lambda variable: wire(instance.pins[variable]))
            assigns.append("    assign %s = %s;  // %s %s" % (wire(net), text, instance.master, instance.name))

    def enable_text(name):
        parts = [wire(net) for net in register_parts[name]["enables"]]
        return " | ".join(parts) if parts else "1'b1"

    module_outputs = []
    for register in registers:
        name = register["name"]
        assigns.append("    assign %s = %s;" % (register["d_port"], wire(register_parts[name]["data"])))
        module_outputs.append(register["d_port"])
    for enables, port in sorted(enable_ports.items(), key=lambda item: item[1]):
        names = [register["name"] for register in registers if register["enable_port"] == port]
        assigns.append("    assign %s = %s;" % (port, enable_text(names[0])))
        module_outputs.append(port)
    for output in outputs:
        member = output["members"][0]
        port = port_name("out_", output["net"])
        output["port"] = port
        if member["mux"] is None:
            assigns.append("    assign %s = %s%s;" % (port, "~" if output.get("invert") else "", wire(member["new_net"])))
        else:
            state_net = base_registers[member["name"]].pins.get("Q")
            state_port = [item["port"] for item in inputs if item["net"] == state_net]
            if not state_port:
                state_port = [port_name("in_", state_net)]
                inputs.append({"port": state_port[0], "net": state_net, "kind": "base"})
            assigns.append("    assign %s = (%s) ? %s : %s;" % (
                port, enable_text(member["name"]), wire(register_parts[member["name"]]["data"]), state_port[0]))
        module_outputs.append(port)

    ports = [item["port"] for item in inputs] + module_outputs
    wires = sorted({value for value in local.values() if value.startswith("n_")})
    text = ["// Written by scripts/eco_patch.py from %s against %s" % (os.path.basename(args.new), args.base),
            "module %s (" % args.module,
            ",\n".join("    %s" % port for port in ports),
            ");"]
    text += ["    input %s;" % item["port"] for item in inputs]
    text += ["    output %s;" % port for port in module_outputs]
    text += ["    wire %s;" % name for name in wires]
    text += assigns
    text.append("endmodule")
    with open(args.verilog, "w") as handle:
        handle.write("\n".join(text) + "\n")

    # Connections
    splits = sorted({item["net"] for item in inputs if item["kind"] == "base"} &
                    {output["net"] for output in outputs if output["kind"] == "redrive"})
    description = {
        "generator": "scripts/eco_patch.py",
        "module": args.module,
        "inputs": inputs,
        "outputs": [{key: value for key, value in output.items() if key != "members"} |
                    {"endpoints": [member["name"] for member in output["members"]]} for output in outputs],
        "registers": registers,
        "split": splits,
    }
    with open(args.json, "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=True)
        handle.write("\n")

    lines.append("Patch")
    lines.append("cells of the new netlist in the patch: %d" % len(patch_cells))
    counts = {}
    for instance in patch_cells:
        counts[instance.master] = counts.get(instance.master, 0) + 1
    for master, count in sorted(counts.items()):
        lines.append("  %-24s %d" % (master, count))
    lines.append("base nets reused: %d (%d of them inverted)" % (
        len({value for value in reused.values()}), sum(1 for value in reused.values() if value[1])))
    for net, (base_net, inverted) in sorted(reused.items(), key=lambda item: item[1]):
        lines.append("  %s%s  (new netlist: %s)" % ("~" if inverted else "", base_net, net))
    lines.append("constants: %d" % len(constants))
    lines.append("outputs: %d" % len(outputs))
    for output in outputs:
        if output["kind"] == "redrive":
            lines.append("  %s: re-drives %s (driver %s/%s), %d loads" % (
                output["port"], output["net"], output["driver"][0], output["driver"][1], len(output["loads"])))
        else:
            lines.append("  %s: to %s" % (output["port"], " ".join("/".join(load) for load in output["loads"])))
    for register in registers:
        lines.append("  %s: D of new register %s (clock %s, reset as %s, enable %s)" % (
            register["d_port"], register["name"], register["clock"], register["reset_like"], register["enable_port"]))
    lines.append("base nets both reused and re-driven: %d" % len(splits))
    lines.append("")
    lines.append("Random simulation finds the change and the nets to reuse; it proves nothing.")
    lines.append("The proof is the equivalence check of the final ECO netlist.")
    lines.append("run time: %.1f s" % (time.time() - start))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
