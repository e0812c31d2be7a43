#!/usr/bin/env python3
"""Checks the grade's transition limits against the kit's Liberty and writes them as an SDC fragment."""

import argparse
import re
from pathlib import Path

import kit

DATA_LIMIT = 0.8
CLOCK_LIMIT = 0.4

# sign-off corners of the kit, by supply and temperature
CORNERS = [(1.08, 125.0), (1.20, 25.0), (1.32, -40.0)]

MACROS = ["1P_512x32_c2", "1P_256x32_c2", "1P_64x64_c2", "2P_256x32_c2"]

TOKEN = re.compile(
    r"(?P<open>(\w+)\s*\(\s*\"?([^\"(){}]*?)\"?\s*\)\s*\{)"
    r"|(?P<close>\})"
    r"|(?P<limit>(?:default_)?max_transition\s*:\s*\"?([-\d.eE]+)\"?\s*;)"
    r"|(?P<index>index_1\s*\(\s*\"([^\"]*)\"\s*\))"
    r"|(?P<comment>/\*.*?\*/)",
    re.S,
)


def read_limits(path):
    """Pin limits as (cell, pin, ns), the library default, and the largest input slew that any table holds."""
    pins = []
    default = None
    largest_index = 0.0
    stack = []
    for match in TOKEN.finditer(Path(path).read_text()):
        if match.group("open"):
            stack.append((match.group(2), match.group(3).strip()))
        elif match.group("close"):
            if stack:
                stack.pop()
        elif match.group("limit"):
            value = float(match.group(6))
            if match.group("limit").startswith("default_"):
                default = value
            else:
                cell = next((name for kind, name in stack if kind == "cell"), "")
                pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), "")
                pins.append((cell, pin, value))
        elif match.group("index"):
            largest_index = max([largest_index] + [float(value) for value in match.group(8).split(",")])
    if default is None and not pins:
        kit.fail(f"{path} has no max_transition")
    return pins, default, largest_index


def library_at(voltage, temperature):
    for path in kit.stdcell_libs():
        header = kit.liberty_header(path)
        if float(header.get("nom_voltage", "nan")) == voltage and float(header.get("nom_temperature", "nan")) == temperature:
            return path, header["library"].removeprefix("sg13g2_stdcell_")
    kit.fail(f"no standard-cell Liberty at {voltage} V and {temperature:g} C")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/grade/transition.sdc")
    parser.add_argument("--report", default="build/grade/transition.txt")
    args = parser.parse_args()

    report = [
        f"Grade limits: {DATA_LIMIT} ns on data, {CLOCK_LIMIT} ns on clocks.",
        "SRAM pins listed below keep their own tighter Liberty limit, since timing takes the smaller one.",
        "",
    ]
    corners = []
    for voltage, temperature in CORNERS:
        path, corner = library_at(voltage, temperature)
        corners.append(corner)
        pins, default, largest_index = read_limits(path)

        # Beyond the tables the worst nets would be timed by extrapolation.
        if largest_index < DATA_LIMIT:
            kit.fail(f"{path.name}: tables end at {largest_index} ns, below the data limit")
        tightest = min([value for _, _, value in pins] + [default])
        holder = "the grade binds" if tightest >= DATA_LIMIT else "Liberty binds on some cells"
        report.append(f"{corner}: cells allow {tightest} ns at least, tables reach {largest_index} ns, {holder}")

        # SRAM pins with a tighter limit
        sram_corner = corner.replace("m40C", "m55C")
        views = [view for view in kit.sram_libs(sram_corner) if any(f"_{name}_" in view.name for name in MACROS)]
        if len(views) != len(MACROS):
            kit.fail(f"expected {len(MACROS)} SRAM views at {sram_corner}, found {len(views)}")
        for view in views:
            sram_pins, _, _ = read_limits(view)
            tighter = [(pin, value) for _, pin, value in sram_pins if value < DATA_LIMIT]
            if not tighter:
                continue
            clocks = [(pin, value) for pin, value in tighter if pin.endswith("CLK")]
            line = f"  {view.stem.removesuffix('_' + sram_corner)}: {len(tighter)} input pins at {min(v for _, v in tighter)} ns"
            below = [pin for pin, value in clocks if value < CLOCK_LIMIT]
            if below:
                line += f", clock pins {' '.join(sorted(below))} below the clock limit"
            report.append(line)
    report.append("")

    lines = [
        f"# Transition limits of the grade, checked against {', '.join(corners)} by scripts/grade/transition.py",
        f"set_max_transition {DATA_LIMIT} [current_design]",
        f"set_max_transition {DATA_LIMIT} [all_outputs]",
        f"set_max_transition -clock_path {CLOCK_LIMIT} [all_clocks]",
    ]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    Path(args.report).write_text("\n".join(report))
    print("\n".join(report), end="")


if __name__ == "__main__":
    main()
