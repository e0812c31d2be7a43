#!/usr/bin/env python3
"""Checks the hand-off views: the abstract's pins, sides and layers, and the models' arcs and corners."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import PIN_SIDES, SIGNAL_LAYERS  # noqa: E402

MODELS = {"func": ["slow", "typ", "fast"], "shift": ["slow", "fast"]}
CLOCKS = {"clk_core", "clk_ring"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal2"
GRID_LAYERS = ["TopMetal1"]
EDGE_UM = 0.005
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
    obstructions = {}
    if obstruction:
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", obstruction.group(1)):
            obstructions.setdefault(layer, []).extend(
                tuple(map(float, rect.split())) for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects))
    return (width, height), pins, obstructions


def side_of(shapes, size):
    """The die edge that a pin's shapes touch, or None where they touch none or several."""
    gaps = {"west": min(rect[0] for _, rect in shapes), "east": size[0] - max(rect[2] for _, rect in shapes),
            "south": min(rect[1] for _, rect in shapes), "north": size[1] - max(rect[3] for _, rect in shapes)}
    touched = [side for side, gap in gaps.items() if abs(gap) <= EDGE_UM]
    return touched[0] if len(touched) == 1 else None


def covered(rects, size):
    """Share of the outline that the rectangles cover, overlaps counted once."""
    clipped = [(max(x0, 0), max(y0, 0), min(x1, size[0]), min(y1, size[1])) for x0, y0, x1, y1 in rects]
    clipped = [rect for rect in clipped if rect[2] > rect[0] and rect[3] > rect[1]]
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (right - left) * (high - low)
                top = high
            elif high > top:
                area += (right - left) * (high - top)
                top = high
    return area / (size[0] * size[1])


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


def check_abstract(check, path, top, ports):
    try:
        size, pins, obstructions = lef_macro(path, top)
    except (OSError, ValueError, AttributeError) as error:
        check.result(False, "abstract", str(error))
        return
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    check.result(not missing and not extra, "abstract pins against the netlist's ports",
                 f"{len(signals)} pins" if not missing and not extra
                 else f"missing {missing[:4]}, extra {extra[:4]}")
    wrong = [f"{name} {pin['direction']}" for name, pin in signals.items()
             if name in ports and (pin["direction"] or "").lower() != ports[name]]
    check.result(not wrong, "abstract pin directions", ", ".join(wrong[:4]))
    layers = sorted({layer for pin in signals.values() for layer, _ in pin["shapes"]})
    check.result(bool(layers) and set(layers) <= set(SIGNAL_LAYERS), "abstract signal pin layers", ", ".join(layers))

    # A pin must touch the edge that its side names, and only that edge.
    sides = []
    counts = {}
    for name, pin in sorted(signals.items()):
        target = target_side(name)
        actual = side_of(pin["shapes"], size) if pin["shapes"] else None
        if actual is None or actual != target:
            sides.append(f"{name} on {actual or 'no edge'}, target {target}")
        else:
            counts[actual] = counts.get(actual, 0) + 1
    check.result(not sides, "abstract pin sides", ", ".join(sides[:4]) if sides
                 else ", ".join(f"{side} {counts.get(side, 0)}" for side in PIN_SIDES))

    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        check.result(bool(pin) and pin["use"] == use and layers == [SUPPLY_LAYER], f"supply pin {supply}",
                     f"{pin['use']} on {', '.join(layers) or 'no layer'}, {len(pin['shapes'])} shapes"
                     if pin else "none")

    # The top may route over none of the block's signal or grid layers.
    for layer in SIGNAL_LAYERS + GRID_LAYERS:
        share = covered(obstructions.get(layer, []), size)
        check.result(share >= 0.999, f"obstruction over {layer}", f"{share:.1%} of the outline")


def check_models(check, views, top, ports, sdcs):
    delays = {}
    with tempfile.TemporaryDirectory() as work:
        for mode, corners in MODELS.items():
            constants = constant_inputs(sdcs[mode])
            for corner in corners:
                name = f"{top}_{corner}" if mode == "func" else f"{top}_{mode}_{corner}"
                label = f"{mode} {corner}"
                lib = views / f"{name}.lib"
                if not lib.exists():
                    check.result(False, f"{label} model", f"no {lib}")
                    continue
                status, errors, model = read_liberty(lib, top, work)
                check.result(status == 0 and not errors and model["library"] == name, f"{label} model loads",
                             f"library {model['library']}" if not errors else errors[0])
                buses = {pin.split("[")[0] for pin in model["pins"] if "[" in pin}
                model_pins = {pin: value for pin, value in model["pins"].items() if pin not in buses}
                check.result(set(model_pins) == set(ports), f"{label} model pins against the netlist's ports",
                             f"{len(model_pins)} pins")
                clocks = sorted(pin for pin, (_, is_clock) in model_pins.items() if is_clock)
                check.result(set(clocks) == CLOCKS, f"{label} clock pins", " ".join(clocks))
                roles = {}
                for source, sink, role in model["arcs"]:
                    roles.setdefault(role, set()).add(sink)
                outputs = {pin for pin, direction in ports.items() if direction == "output"}
                timed = {pin for pin, direction in ports.items()
                         if direction == "input" and pin not in CLOCKS | constants}
                check.result(outputs <= roles.get("Reg_Clk_to_Q", set()), f"{label} clock-to-output arcs",
                             f"{len(roles.get('Reg_Clk_to_Q', set()) & outputs)} of {len(outputs)} outputs")
                check.result(timed <= roles.get("setup", set()), f"{label} setup arcs",
                             f"{len(roles.get('setup', set()) & timed)} of {len(timed)} inputs "
                             f"(held by case analysis: {' '.join(sorted(constants))})")
                print(f"      {label} arcs by role: "
                      + ", ".join(f"{role} {len(sinks)}" for role, sinks in sorted(roles.items())))
                delays[mode, corner] = {pin: (min(values), max(values))
                                        for pin, values in model["clock_to_output"].items() if values}
                for clock in sorted(CLOCKS):
                    early = liberty_values(lib, clock, "min_clock_tree_path")
                    late = liberty_values(lib, clock, "max_clock_tree_path")
                    print(f"      {label} {clock} insertion delay (clock tree path): "
                          + (f"{min(early):.3f} to {max(late):.3f} ns" if early and late else "none"))
                for output in SHOWN_OUTPUTS:
                    low, high = delays[mode, corner].get(output, (float("nan"), float("nan")))
                    print(f"      {label} clock to {output}: {low:.3f} to {high:.3f} ns")
                for data in SHOWN_INPUTS:
                    setup = liberty_values(lib, data, "setup_rising")
                    hold = liberty_values(lib, data, "hold_rising")
                    print(f"      {label} {data}: setup {max(setup, default=float('nan')):.3f} ns, "
                          f"hold {max(hold, default=float('nan')):.3f} ns")

    # Corners against each other; a fast model with slow delays hides hold misses at the top
    for mode, corners in MODELS.items():
        for faster, slower in zip(corners[::-1], corners[-2::-1]):
            if (mode, faster) not in delays or (mode, slower) not in delays:
                check.result(False, f"{mode} {faster} against {slower}", "a model is missing")
                continue
            fast, slow = delays[mode, faster], delays[mode, slower]
            late = [pin for pin in slow if pin not in fast or fast[pin][1] >= slow[pin][1]]
            early = [pin for pin in slow if pin not in fast or fast[pin][0] >= slow[pin][0]]
            check.result(bool(slow) and not late and not early,
                         f"{mode} {faster} clock-to-output below {slower}",
                         f"longest {max(pair[1] for pair in fast.values()):.3f} ns at {faster} against "
                         f"{max(pair[1] for pair in slow.values()):.3f} ns at {slower}"
                         if slow and fast and not late and not early
                         else f"not below at {', '.join((late + early)[:4])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", help="folder of mte.lef, mte.v and the models")
    parser.add_argument("--lef", help="abstract, in place of the one in --views")
    parser.add_argument("--netlist", help="netlist, in place of the one in --views")
    parser.add_argument("--sdc", help="functional constraints, for the inputs held by case analysis")
    parser.add_argument("--shift-sdc", help="shift constraints, for the inputs held by case analysis")
    parser.add_argument("--only", choices=["abstract"], help="check the abstract alone")
    parser.add_argument("--top", default="mte")
    args = parser.parse_args()
    if not args.views and not (args.only and args.lef and args.netlist):
        parser.error("--views is needed, or --only abstract with --lef and --netlist")
    if not args.only and not (args.sdc and args.shift_sdc):
        parser.error("the models need --sdc and --shift-sdc")
    views = Path(args.views) if args.views else None
    check = Check()

    # Sizes
    if views:
        for path in sorted(views.glob(f"{args.top}*")):
            print(f"size  {path.name:22s} {path.stat().st_size / 1e6:10.3f} MB")

    # Netlist ports
    try:
        ports = netlist_ports(args.netlist or views / f"{args.top}.v", args.top)
    except (OSError, ValueError) as error:
        check.result(False, "netlist", str(error))
        return 1
    check.result(bool(ports), "netlist ports", f"{len(ports)} port bits")

    check_abstract(check, args.lef or views / f"{args.top}.lef", args.top, ports)
    if not args.only:
        check_models(check, views, args.top, ports, {"func": args.sdc, "shift": args.shift_sdc})

    print(f"{'FAIL' if check.failed else 'PASS'}  views: {check.failed} checks failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
