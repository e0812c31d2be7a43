#!/usr/bin/env python3
"""Core outline at the target utilization and the floorplan description's aspect, from the synthesized
cell usage, and the utilization of the description's own core."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from plan import Plan, PlanError  # noqa: E402

UTILIZATION = 0.52
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# scan twins that the flow swaps in after the floorplan
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def cell_areas():
    text = (Path(os.environ["PDK_ROOT"]) / LIBERTY).read_text()
    return {name: float(area) for name, area in re.findall(r"cell \((\w+)\) \{\s*area : ([\d.]+)", text)}


def cell_usage(path):
    """Cell name -> (count, area) from the synthesized cell report."""
    usage = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and match.group(3) != "cells":
            usage[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not usage:
        sys.exit(f"outline: no cell usage in {path}")
    return usage


def placed_area(usage):
    """Macro area, standard-cell area and the growth from the scan swap, in um2."""
    macros = sum(area for name, (_, area) in usage.items() if name.startswith("RM_IHPSG13"))
    cells = sum(area for name, (_, area) in usage.items() if not name.startswith("RM_IHPSG13"))
    areas = cell_areas()
    scan = sum(count * areas[SCAN_TWIN[name]] - area for name, (count, area) in usage.items() if name in SCAN_TWIN)
    return macros, cells, scan


def size_core(area, side, ratio):
    """Width and height of a core of the given area, the named side ratio times the other."""
    if side == "north-south":
        width = math.ceil(math.sqrt(area / ratio) / SITE_WIDTH) * SITE_WIDTH
        height = math.ceil(width * ratio / ROW_HEIGHT) * ROW_HEIGHT
    else:
        height = math.ceil(math.sqrt(area / ratio) / ROW_HEIGHT) * ROW_HEIGHT
        width = math.ceil(height * ratio / SITE_WIDTH) * SITE_WIDTH
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", nargs="?", default="build/synth/cells.txt")
    parser.add_argument("--plan", default="flow/plans/base.plan", help="floorplan description")
    args = parser.parse_args()

    try:
        plan = Plan(args.plan)
        side, ratio, _ = plan.aspect()
        core_box = plan.numbers("core") if plan.has("core") else None
        ceiling = plan.numbers("utilization")[0] if plan.has("utilization") else None
    except PlanError as error:
        sys.exit(f"outline: {error}")

    macros, cells, scan = placed_area(cell_usage(args.cells))
    core = (macros + cells + scan) / UTILIZATION
    width, height = size_core(core, side, ratio)
    print(f"macros {macros:.0f} um2, cells {cells:.0f} um2, scan swap {scan:.0f} um2")
    print(f"core {core:.0f} um2 at {UTILIZATION:.0%}: {width:.2f} x {height:.2f} um "
          f"({width / SITE_WIDTH:.0f} sites, {height / ROW_HEIGHT:.0f} rows)")

    # The description's own core, where it has one
    if core_box:
        left, bottom, right, top = core_box
        width, height = right - left, top - bottom
        shape, other = (height / width, "east-west") if side == "north-south" else (width / height, "north-south")
        limit = f", ceiling {ceiling:g}%" if ceiling is not None else ""
        print(f"{args.plan}: core {width:.2f} x {height:.2f} um, {width * height:.0f} um2, "
              f"{side} {shape:.3f} times {other}, utilization "
              f"{(macros + cells + scan) / (width * height):.1%}{limit}")


if __name__ == "__main__":
    main()
