#!/usr/bin/env python3
"""Holds the hand-off views to the final netlist's ports and to each other across corners."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import PIN_SIDES  # noqa: E402

CORNERS = ["slow", "typ", "fast"]
CLOCKS = {"clk_core", "clk_ring"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal2"
SHOWN_OUTPUTS = ["dsp_report_valid", "rf_freq_word[0]", "ring_out_valid", "shm_out_valid"]
SHOWN_INPUTS = ["rf_iq_valid", "dsp_report_ready", "ring_in_valid", "shm_in_valid"]
EDGE = re.compile(r"^\s*[\^v] -> [\^v]\s+([-\d.]+):([-\d.]+)")


class Check:
    def __init__(self):
        self.failed = 0

    def result(self, ok, name, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))
        self.failed += not ok


def bits(declared):
    """Port bits of a declaration such as '[31:0] rf_iq' or 'clk_core'."""
    found = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)", declared.strip())
    high, low, name = found.groups()
    if high is None:
        return [name]
    step = 1 if int(low) <= int(high) else -1
    return [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]


def netlist_ports(path, top):
    text = Path(path).read_text()
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, declared in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body.group(1), re.M):
        for bit in bits(declared):
            ports[bit] = direction
    return ports


def lef_macro(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {top} in {path}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", pin):
            for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                shapes.append((layer, tuple(map(float, rect.split()))))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    layers = re.findall(r"LAYER\s+(\S+)", obstruction.group(1)) if obstruction else []
    return (width, height), pins, layers


def side_of(shapes, size):
    """The die edge nearest to the centre of a pin's shapes."""
    xs = [(rect[0] + rect[2]) / 2 for _, rect in shapes]
    ys = [(rect[1] + rect[3]) / 2 for _, rect in shapes]
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    distance = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
    return min(distance, key=distance.get)


def target_side(name):
    sides = [side for side, patterns in PIN_SIDES.items()
             if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    return sides[0] if len(sides) == 1 else None


def constant_inputs(sdc):
    return set(re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?(\S+?)\}?\]", Path(sdc).read_text(), re.M))


STA_SCRIPT = """
read_liberty {lib}
set cell [lindex [get_lib_cells */{top}] 0]
if {{$cell eq ""}} {{ puts "nocell"; exit 1 }}
puts "library [get_name [$cell liberty_library]]"
foreach port [get_lib_pins -of_objects $cell] {{
    puts "pin [get_name $port] [get_property $port direction] [get_property $port is_register_clock]"
}}
set outputs {{}}
foreach set [$cell timing_arc_sets] {{
    set from [expr {{[$set from] eq "NULL" ? "-" : [[$set from] name]}}]
    set to [expr {{[$set to] eq "NULL" ? "-" : [[$set to] name]}}]
    puts "arc $from $to [string map {{{{ }} _}} [$set role]]"
    if {{[$set role] eq "Reg Clk to Q"}} {{ dict set outputs $to $from }}
}}
read_verilog {wrapper}
link_design views_check
foreach pin [get_pins -of_objects [get_cells u_block]] {{
    dict set pins [get_property $pin lib_pin_name] $pin
}}
dict for {{output clock}} $outputs {{
    puts "edges $clock $output"
    report_edges -from [dict get $pins $clock] -to [dict get $pins $output]
}}
"""


def read_liberty(lib, top, work):
    """Pins, arcs and clock-to-output delays of the model as OpenSTA reads them."""
    wrapper = Path(work) / "views_check.v"
    wrapper.write_text(f"module views_check;\n  {top} u_block ();\nendmodule\n")
    script = Path(work) / "liberty.tcl"
    script.write_text(STA_SCRIPT.format(lib=lib, top=top, wrapper=wrapper))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True, timeout=600)
    model = {"library": None, "pins": {}, "arcs": [], "clock_to_output": {}}
    current = None
    for line in run.stdout.splitlines():
        words = line.split()
        if line.startswith("library "):
            model["library"] = words[1]
        elif line.startswith("pin "):
            model["pins"][words[1]] = (words[2], words[3] == "1")
        elif line.startswith("arc "):
            model["arcs"].append((words[1], words[2], words[3]))
        elif line.startswith("edges "):
            current = words[2]
            model["clock_to_output"][current] = []
        elif current and EDGE.match(line):
            model["clock_to_output"][current] += [float(value) for value in EDGE.match(line).groups()]
    errors = [line for line in (run.stdout + run.stderr).splitlines() if re.match(r"(Error|Warning)\b", line)]
    return run.returncode, errors, model


def liberty_values(path, pin, timing_type):
    """First entry of each table in the pin's timing groups of that type."""
    text = Path(path).read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return []
    end = text.find("\n    pin(", start + 1)
    values = []
    for group in re.split(r"\btiming\(\)", text[start:end if end > 0 else len(text)])[1:]:
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group):
            values += [float(first) for first in re.findall(r'values\("\s*([-\d.eE]+)', group)]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of mte.lef, mte.v and mte_CORNER.lib")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the inputs held by case analysis")
    parser.add_argument("--top", default="mte")
    args = parser.parse_args()
    views = Path(args.views)
    check = Check()

    # Sizes
    for path in sorted(views.glob(f"{args.top}*")):
        print(f"size  {path.name:18s} {path.stat().st_size / 1e6:10.3f} MB")

    # Netlist ports
    try:
        ports = netlist_ports(views / f"{args.top}.v", args.top)
    except (OSError, ValueError) as error:
        check.result(False, "netlist", str(error))
        return 1
    check.result(bool(ports), "netlist ports", f"{len(ports)} port bits")

    # Abstract
    try:
        size, pins, obstructions = lef_macro(views / f"{args.top}.lef", args.top)
    except (OSError, ValueError, AttributeError) as error:
        check.result(False, "abstract", str(error))
        return 1
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    check.result(not missing and not extra, "abstract pins against the netlist's ports",
                 f"{len(signals)} pins" if not missing and not extra
                 else f"missing {missing[:4]}, extra {extra[:4]}")
    wrong = [f"{name} {pin['direction']}" for name, pin in signals.items()
             if name in ports and (pin["direction"] or "").lower() != ports[name]]
    check.result(not wrong, "abstract pin directions", ", ".join(wrong[:4]))
    sides = []
    for name, pin in sorted(signals.items()):
        target = target_side(name)
        actual = side_of(pin["shapes"], size) if pin["shapes"] else None
        if actual is None or actual != target:
            sides.append(f"{name} on {actual}, target {target}")
    check.result(not sides, "abstract pin sides", ", ".join(sides[:4]))
    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        check.result(bool(pin) and pin["use"] == use and layers == [SUPPLY_LAYER], f"supply pin {supply}",
                     f"{use} on {', '.join(layers)}, {len(pin['shapes'])} shapes" if pin else "none")
    check.result(bool(obstructions), "abstract obstructions", ", ".join(obstructions))

    # Timing models, each loaded alone
    constants = constant_inputs(args.sdc)
    delays = {}
    with tempfile.TemporaryDirectory() as work:
        for corner in CORNERS:
            lib = views / f"{args.top}_{corner}.lib"
            if not lib.exists():
                check.result(False, f"{corner} model", f"no {lib}")
                continue
            status, errors, model = read_liberty(lib, args.top, work)
            check.result(status == 0 and not errors and model["library"] is not None,
                         f"{corner} model loads", f"library {model['library']}" if not errors else errors[0])
            buses = {name.split("[")[0] for name in model["pins"] if "[" in name}
            model_pins = {name: value for name, value in model["pins"].items() if name not in buses}
            check.result(set(model_pins) == set(ports), f"{corner} model pins against the netlist's ports",
                         f"{len(model_pins)} pins")
            clocks = sorted(name for name, (_, is_clock) in model_pins.items() if is_clock)
            check.result(set(clocks) == CLOCKS, f"{corner} clock pins", " ".join(clocks))
            roles = {}
            for source, sink, role in model["arcs"]:
                roles.setdefault(role, set()).add(sink)
            outputs = {name for name, direction in ports.items() if direction == "output"}
            timed = {name for name, direction in ports.items()
                     if direction == "input" and name not in CLOCKS | constants}
            check.result(outputs <= roles.get("Reg_Clk_to_Q", set()), f"{corner} clock-to-output arcs",
                         f"{len(roles.get('Reg_Clk_to_Q', set()) & outputs)} of {len(outputs)} outputs")
            check.result(timed <= roles.get("setup", set()), f"{corner} setup arcs",
                         f"{len(roles.get('setup', set()) & timed)} of {len(timed)} inputs "
                         f"(held by case analysis: {' '.join(sorted(constants))})")
            print(f"      {corner} arcs by role: " + ", ".join(f"{role} {len(sinks)}" for role, sinks in sorted(roles.items())))
            delays[corner] = {name: (min(values), max(values))
                              for name, values in model["clock_to_output"].items() if values}
            for clock in sorted(CLOCKS):
                tree = liberty_values(lib, clock, "max_clock_tree_path")
                print(f"      {corner} {clock} insertion delay (max clock tree path): "
                      + (f"{max(tree):.3f} ns" if tree else "none"))
            for output in SHOWN_OUTPUTS:
                low, high = delays[corner].get(output, (float("nan"), float("nan")))
                print(f"      {corner} clock to {output}: {low:.3f} to {high:.3f} ns")
            for data in SHOWN_INPUTS:
                setup = liberty_values(lib, data, "setup_rising")
                hold = liberty_values(lib, data, "hold_rising")
                print(f"      {corner} {data}: setup {max(setup, default=float('nan')):.3f} ns, "
                      f"hold {max(hold, default=float('nan')):.3f} ns")

    # Corners against each other; a fast model with slow delays hides hold misses at the top
    if all(corner in delays for corner in CORNERS):
        for faster, slower in (("fast", "typ"), ("typ", "slow")):
            late = [name for name in delays[slower]
                    if name not in delays[faster] or delays[faster][name][1] >= delays[slower][name][1]]
            early = [name for name in delays[slower]
                     if name not in delays[faster] or delays[faster][name][0] >= delays[slower][name][0]]
            worst = max(delays[faster].values(), key=lambda pair: pair[1], default=(0, 0))[1]
            check.result(bool(delays[slower]) and not late and not early,
                         f"{faster} clock-to-output below {slower}",
                         f"longest {worst:.3f} ns at {faster} against "
                         f"{max(pair[1] for pair in delays[slower].values()):.3f} ns at {slower}"
                         if not late and not early else f"not below at {', '.join((late + early)[:4])}")
    else:
        check.result(False, "corners against each other", "a model is missing")

    print(f"{'FAIL' if check.failed else 'PASS'}  views: {check.failed} checks failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
