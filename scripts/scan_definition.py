#!/usr/bin/env python3
"""Scan definition for the chip top: the chains of a stitched netlist in DEF and as a plain list."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 4
CLOCKS = ["clk_core", "clk_ring"]

# Scan data in and out of each element kind
SCAN_PINS = {"flop": ("SCD", "Q"), "latch": ("D", "Q")}

# Cells that pass a scan or clock signal on, and whether they invert it
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class DefinitionError(Exception):
    pass


def read_chains(path):
    """Chain order as the stitch wrote it: (kind, name, clock) from scan_in to scan_out."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DefinitionError(f"cannot read the chain order: {error}")
    chains = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 4 and words[0].isdigit() and words[1] == "flop" and words[3] in CLOCKS:
            chains.setdefault(int(words[0]), []).append(("flop", words[2], words[3]))
        elif len(words) == 3 and words[0].isdigit() and words[1] == "latch":
            chains.setdefault(int(words[0]), []).append(("latch", words[2], None))
        else:
            raise DefinitionError(f"{path}:{number}: unreadable line: {line.strip()}")
    if sorted(chains) != list(range(CHAINS)):
        raise DefinitionError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return [chains[c] for c in range(CHAINS)]


def plain_name(name):
    """A database or netlist name without its escapes, as a dictionary key."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path, top):
    """Instances of the top module with their cell and pin nets, and the drivers of every net."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefinitionError(f"cannot read the netlist: {error}")
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise DefinitionError(f"{path}: no module {top}")
    body = match.group(2)

    instances = {}
    drivers = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for cell, name, pins in statement.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        nets = {pin: plain_name(net) for pin, net in connection.findall(pins) if not net.startswith("{")}
        instances[plain_name(name)] = (cell, nets)
        for pin, net in nets.items():
            if pin in OUTPUT_PINS:
                drivers[net] = plain_name(name)
    return instances, drivers


def trace_back(net, instances, drivers, stop):
    """Walk from a net back through buffers and inverters until stop(net) holds: the net and
    the number of inversions on the way."""
    inversions = 0
    for _ in range(64):
        if stop(net):
            return net, inversions
        driver = drivers.get(net)
        if driver is None:
            return None, inversions
        cell, pins = instances[driver]
        if BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            net = pins.get("A")
            inversions += 1
        elif CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        else:
            return None, inversions
    return None, inversions


def clock_of(kind, name, instances, drivers):
    cell, pins = instances[plain_name(name)]
    clock_pin = "CLK" if kind == "flop" else "GATE_N"
    port, inversions = trace_back(pins.get(clock_pin), instances, drivers, lambda net: net in CLOCKS)
    if port is None:
        raise DefinitionError(f"{name}: no clock port behind its {clock_pin} pin")
    if inversions % 2:
        raise DefinitionError(f"{name}: {port} reaches its {clock_pin} pin inverted")
    return port


def check_chain(index, chain, instances, drivers):
    """The netlist must join the chain exactly as ordered; returns each element's clock."""
    previous_net = None
    clocks = []
    for kind, name, listed in chain:
        if plain_name(name) not in instances:
            raise DefinitionError(f"chain {index}: {name} is not in the netlist")
        cell, pins = instances[plain_name(name)]
        scan_in, scan_out = SCAN_PINS[kind]
        if scan_in not in pins or scan_out not in pins:
            raise DefinitionError(f"chain {index}: {name} ({cell}) has no {scan_in} or {scan_out} connection")
        source = f"scan_in[{index}]" if previous_net is None else previous_net
        reached, inversions = trace_back(pins[scan_in], instances, drivers, lambda net, source=source: net == source)
        if reached is None or inversions % 2:
            raise DefinitionError(f"chain {index}: {scan_in} of {name} does not come from {source}")
        clock = clock_of(kind, name, instances, drivers)
        if kind == "flop" and clock != listed:
            raise DefinitionError(f"chain {index}: {name} is clocked by {clock}, the chain order says {listed}")
        clocks.append(clock)
        previous_net = pins[scan_out]

    # The last scan output reaches the port through buffers only
    port = f"scan_out[{index}]"
    reached, inversions = trace_back(port, instances, drivers, lambda net: net == previous_net)
    if reached is None or inversions % 2:
        raise DefinitionError(f"chain {index}: {port} does not come from the last element")
    return clocks


def summary(index, chain, clocks):
    flops = [element for element in chain if element[0] == "flop"]
    order = [clocks[0]]
    for clock in clocks[1:]:
        if clock != order[-1]:
            order.append(clock)
    latches = []
    bit = 0
    for position, (kind, name, _) in enumerate(chain):
        if kind == "latch":
            latches.append((name, bit, clocks[position]))
        else:
            bit += 1
    return {"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
            "length": len(flops), "clocks": order, "latches": latches}


def write_def(path, top, chains, clocks, generated):
    lines = [f"# {generated}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {top} ;", "",
             f"SCANCHAINS {len(chains)} ;"]
    for index, chain in enumerate(chains):
        # A partition of its own keeps a reordering tool from swapping elements
        # between chains, and OpenROAD's DEF reader fails on a chain without one.
        lines.append(f"- chain_{index}")
        lines.append(f"  + PARTITION chain_{index}")
        lines.append(f"  + START PIN scan_in[{index}]")
        lines.append("  + ORDERED")
        for position, (kind, name, _) in enumerate(chain):
            if position and clocks[index][position] != clocks[index][position - 1]:
                lines.append(f"    # from {clocks[index][position - 1]} to {clocks[index][position]}")
            scan_in, scan_out = SCAN_PINS[kind]
            # A lockup latch adds no shift cycle, so it counts no bit.
            bits = " ( BITS 0 )" if kind == "latch" else ""
            lines.append(f"    {name} ( IN {scan_in} ) ( OUT {scan_out} ){bits}")
        lines.append(f"  + STOP PIN scan_out[{index}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_list(path, chains, clocks, summaries, generated):
    lines = [f"# {generated}"]
    for item in summaries:
        latches = ", ".join(f"{name} after bit {bit - 1} on {clock}" for name, bit, clock in item["latches"]) or "none"
        lines.append(f"# chain {item['chain']}: {item['scan_in']} to {item['scan_out']}, {item['length']} bits, "
                     f"clocks {' then '.join(item['clocks'])}, lockup latches: {latches}")
    lines.append("# chain bit kind instance scan_in_pin scan_out_pin clock")
    for index, chain in enumerate(chains):
        bit = 0
        for position, (kind, name, _) in enumerate(chain):
            scan_in, scan_out = SCAN_PINS[kind]
            label = str(bit) if kind == "flop" else "-"
            lines.append(f"{index} {label} {kind} {name} {scan_in} {scan_out} {clocks[index][position]}")
            bit += kind == "flop"
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitch script")
    parser.add_argument("--top", default="mte")
    parser.add_argument("--def", dest="definition", required=True, help="DEF file with the SCANCHAINS section")
    parser.add_argument("--list", required=True, help="plain ordered list of every chain element")
    args = parser.parse_args()

    generated = (f"generated by scripts/scan_definition.py from {Path(args.netlist).name} and "
                 f"{Path(args.chains).name}; do not edit")
    try:
        chains = read_chains(args.chains)
        instances, drivers = read_netlist(args.netlist, args.top)
        clocks = [check_chain(index, chain, instances, drivers) for index, chain in enumerate(chains)]
    except DefinitionError as error:
        print(f"scan definition: FAIL: {error}")
        return 1

    summaries = [summary(index, chain, clocks[index]) for index, chain in enumerate(chains)]
    for path in (args.definition, args.list):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
    write_def(args.definition, args.top, chains, clocks, generated)
    write_list(args.list, chains, clocks, summaries, generated)
    for item in summaries:
        latches = ", ".join(f"{name} after bit {bit - 1} ({clock})" for name, bit, clock in item["latches"]) or "none"
        print(f"scan definition: chain {item['chain']}: {item['scan_in']} to {item['scan_out']}, "
              f"{item['length']} bits, clocks {' then '.join(item['clocks'])}, lockup latches {latches}")
    print(f"scan definition: wrote {args.definition} and {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
