#!/usr/bin/env python3
"""Layers and widths of every clock trunk net in a routed DEF, against the double-width trunk rule."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = ["clk_core", "clk_ring"]
TRUNK_LAYERS = ["Metal4", "Metal5"]

# Cells that pass a clock on: buffers, inverters and clock gates, by output pin
# A gate's clock pin is a branch, like an SRAM's: it makes a net neither
# trunk nor leaf. The gate roots a tree of its own, which is trunk from the
# gate through its last buffer level like the tree from a clock pin.
GATE = re.compile(r"sg13g2_s?lgcp\w*")
PASS_OUTPUT = [(re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)\w*"), ["X", "Y"]),
               (GATE, ["GCLK"])]

# SRAM clock pins are sinks that may hang on a trunk net
MACRO = re.compile(r"RM_IHPSG13_\w+")

# Antenna diodes hang on clock nets without loading them as sinks
IGNORED = re.compile(r"sg13g2_antenna\w*")

# The router tapers a trunk to the default width near each pin and drops to
# the pin's layer there. A piece shorter than about half a cell row is taken
# as such pin access, and anything longer as routing that the rule covers.
PIN_ACCESS_UM = 2.0

TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def default_widths(lef):
    widths = {}
    layer = None
    routing = False
    for line in read_text(lef).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    if not widths:
        raise CheckError(f"{lef}: no routing layer widths")
    return widths


def trunk_rule(path):
    """Layer widths of the clock trunk rule, from the create_ndr command of the grade."""
    match = re.search(r"create_ndr\s+-name\s+(\S+)\s+-width\s+\{([^}]*)\}", read_text(path))
    if not match:
        raise CheckError(f"{path}: no create_ndr with widths")
    words = match.group(2).split()
    rule = {words[i]: float(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    if not all(layer in rule for layer in TRUNK_LAYERS):
        raise CheckError(f"{path}: the rule gives no width for {TRUNK_LAYERS}")
    return match.group(1), rule


def statements(section):
    """Statements of a DEF section, each a list of words from '-' to ';'."""
    words = section.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    current = None
    for word in words:
        if word == "-" and current is None:
            current = []
        elif word == ";" and current is not None:
            yield current
            current = None
        elif current is not None:
            current.append(word)


def section(text, name):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components_text, nets_text = section(text, "COMPONENTS"), section(text, "NETS")
    if not units or components_text is None or nets_text is None:
        raise CheckError(f"{path}: no UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))

    rules = defaultdict(dict)
    rules_text = section(text, "NONDEFAULTRULES") or ""
    for words in statements(rules_text):
        for i, word in enumerate(words):
            if word == "LAYER" and i + 3 < len(words) and words[i + 2] == "WIDTH":
                rules[words[0]][words[i + 1]] = int(words[i + 3]) / scale

    masters = {}
    for words in statements(components_text):
        masters[words[0]] = words[1]

    nets = {}
    for words in statements(nets_text):
        nets[words[0]] = parse_net(words, scale, path)
    return masters, nets, rules


def parse_net(words, scale, path):
    """Connections, rule and wire pieces (layer, length, taper) of one net."""
    net = {"pins": [], "rule": None, "wires": []}
    name = words[0]
    i = 1
    while i < len(words) and words[i] == "(":
        net["pins"].append((words[i + 1], words[i + 2]))
        i += 4
    routing = False
    layer = None
    taper = False
    last = None
    while i < len(words):
        word = words[i]
        if word == "+":
            keyword = words[i + 1]
            i += 2
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if keyword == "NONDEFAULTRULE":
                net["rule"] = words[i]
                i += 1
            elif routing:
                layer, taper, last = words[i], False, None
                i += 1
            continue
        if not routing:
            i += 1
            continue
        if word == "NEW":
            layer, taper, last = words[i + 1], False, None
            i += 2
        elif word == "TAPER":
            taper = True
            i += 1
        elif word in ("STYLE", "MASK", "TAPERRULE"):
            raise CheckError(f"{path}: net {name} uses {word}, which this check does not read")
        elif word == "RECT":
            i += 7
        elif word == "VIRTUAL":
            last = None
            i += 5
        elif word == "(":
            end = words.index(")", i)
            values = words[i + 1:end]
            if len(values) < 2 or layer is None:
                raise CheckError(f"{path}: net {name}: unreadable point {values}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                if layer == "via":
                    raise CheckError(f"{path}: net {name} goes on after a via without NEW")
                length = (abs(x - last[0]) + abs(y - last[1])) / scale
                net["wires"].append((layer, length, taper))
            last = (x, y)
            i = end + 1
        else:
            # A via, which ends this wire; its orientation may follow
            layer = "via"
            i += 1
            if i < len(words) and words[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                i += 1
    return net


def passes_clock(master):
    for pattern, outputs in PASS_OUTPUT:
        if pattern.fullmatch(master):
            return outputs
    return None


def clock_nets(masters, nets):
    """Each clock net with its clock, level and kind (trunk or leaf), from the ports down."""
    by_pin = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            by_pin[(inst, pin)] = name
    found = {}
    for port in CLOCK_PORTS:
        start = by_pin.get(("PIN", port))
        if start is None:
            raise CheckError(f"no net on the port {port}")
        queue = [(start, 0, "trunk")]
        while queue:
            name, level, parent = queue.pop(0)
            if name in found:
                continue
            registers = False
            buffers = False
            next_nets = []
            for inst, pin in nets[name]["pins"]:
                if inst == "PIN" or IGNORED.fullmatch(masters.get(inst, "")):
                    continue
                outputs = passes_clock(masters.get(inst, ""))
                if outputs is None:
                    if not MACRO.fullmatch(masters.get(inst, "")):
                        registers = True
                elif pin not in outputs:
                    gate = bool(GATE.fullmatch(masters.get(inst, "")))
                    buffers = buffers or not gate
                    for output in outputs:
                        if (inst, output) in by_pin:
                            next_nets.append((by_pin[(inst, output)], level + 1, gate))
            kind = "trunk" if buffers and not registers else "leaf"
            found[name] = (port, level, kind, parent)
            queue.extend((net, next_level, "trunk" if gate else kind) for net, next_level, gate in next_nets)
    return found


def insertion_delays(report):
    lines = []
    for line in read_text(report).splitlines():
        if re.match(r"mean arrival (clk_core|clk_ring):", line.strip()):
            lines.append(line.strip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--rule", required=True, help="the grade's trunk rule (create_ndr)")
    parser.add_argument("--lef", default=str(TECH_LEF), help="technology LEF for default widths")
    parser.add_argument("--timing", help="stage report with the clocks' mean arrival at slow and fast")
    parser.add_argument("--out", help="table of every trunk net")
    args = parser.parse_args()

    try:
        defaults = default_widths(args.lef)
        rule_name, rule = trunk_rule(args.rule)
        masters, nets, rules = read_def(args.def_file)
        found = clock_nets(masters, nets)
    except CheckError as error:
        print(f"clock trunks: FAIL: {error}")
        return 1

    table = [f"{'net':40s} {'clock':8s} {'level':>5s}  wires (layer: um at width um)  verdict"]
    faults = 0
    trunks = 0
    for name, (clock, level, kind, parent) in sorted(found.items(), key=lambda item: (item[1][0], item[1][1], item[0])):
        if kind != "trunk":
            continue
        trunks += 1
        net = nets[name]
        ndr = rules.get(net["rule"], {}) if net["rule"] else {}
        totals = defaultdict(float)
        problems = []

        # A trunk runs unbroken from its clock pin or gate: none hangs below a leaf net
        if parent != "trunk":
            problems.append("below a leaf net")
        for layer, length, taper in net["wires"]:
            width = defaults.get(layer, 0.0) if taper else ndr.get(layer, defaults.get(layer, 0.0))
            totals[(layer, width)] += length
            if length <= PIN_ACCESS_UM:
                continue
            if layer not in TRUNK_LAYERS:
                problems.append(f"{length:.1f} um on {layer}")
            elif width < rule[layer] - 1e-6:
                problems.append(f"{length:.1f} um of {layer} at {width:.3f} um")
        if not net["wires"]:
            problems.append("not routed")
        if net["rule"] != rule_name:
            problems.append(f"rule {net['rule'] or 'default'}")
        wires = ", ".join(f"{layer}: {length:.1f} at {width:.2f}" for (layer, width), length in sorted(totals.items()))
        verdict = "ok" if not problems else "FAIL " + "; ".join(sorted(set(problems)))
        faults += bool(problems)
        table.append(f"{name:40s} {clock:8s} {level:5d}  {wires}  {verdict}")

    leaves = sum(1 for value in found.values() if value[2] == "leaf")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(table) + "\n")
    for line in table if trunks <= 40 else [line for line in table if "FAIL" in line][:40]:
        print(f"clock trunks: {line}")
    print(f"clock trunks: {trunks} trunk nets and {leaves} leaf nets; {faults} trunk nets break the "
          f"{rule_name} rule ({', '.join(f'{layer} {width} um' for layer, width in rule.items())})")

    if args.timing:
        try:
            delays = insertion_delays(args.timing)
        except CheckError as error:
            delays = []
            print(f"clock trunks: {error}")
        for line in delays:
            print(f"clock trunks: {line}")
        if not delays:
            print(f"clock trunks: {args.timing} gives no insertion delays")

    failed = faults or trunks == 0
    print("clock trunks: FAIL" if failed else "clock trunks: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
