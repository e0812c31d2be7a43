#!/usr/bin/env python3
"""Tabulates half of the technology LEF's DC current limits for every grid layer and via."""

import argparse
import csv
from pathlib import Path

import kit

FACTOR = 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/grade/current_limits.csv")
    args = parser.parse_args()

    lef = kit.tech_lef()
    layers = list(kit.lef_layers(lef).values())
    names = [layer["name"] for layer in layers]
    if "Metal1" not in names or "TopMetal2" not in names:
        kit.fail(f"{lef.name} lacks Metal1 or TopMetal2")

    # The grid starts at the Metal1 rails, so contacts below them are left out.
    stack = layers[names.index("Metal1"):names.index("TopMetal2") + 1]
    rows = []
    for layer in stack:
        kind = layer.get("TYPE")
        if kind not in ("ROUTING", "CUT"):
            continue
        if "DCCURRENTDENSITY" not in layer:
            kit.fail(f"{lef.name} gives no DCCURRENTDENSITY for {layer['name']}")
        unit = "mA/um" if kind == "ROUTING" else "mA/cut"
        limit = layer["DCCURRENTDENSITY"]
        rows.append([layer["name"], kind.lower(), limit, FACTOR * limit, unit])

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "kind", "lef_limit", "grade_limit", "unit"])
        writer.writerows(rows)
    for row in rows:
        print(f"current_limits: {row[0]:10s} {row[2]:6g} -> {row[3]:6g} {row[4]}")


if __name__ == "__main__":
    main()
