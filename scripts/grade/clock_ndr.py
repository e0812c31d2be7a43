#!/usr/bin/env python3
"""Writes the double-width clock trunk rule from the technology LEF."""

import argparse
from pathlib import Path

import kit

TRUNK_LAYERS = ["Metal4", "Metal5"]
WIDTH_FACTOR = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/grade/clock_ndr.tcl")
    args = parser.parse_args()

    lef = kit.tech_lef()
    layers = kit.lef_layers(lef)
    widths = []
    spacings = []
    for name in TRUNK_LAYERS:
        layer = layers.get(name)
        if not layer or layer.get("TYPE") != "ROUTING" or "WIDTH" not in layer or "SPACING" not in layer:
            kit.fail(f"{lef.name} gives no routing width and spacing for {name}")
        widths.append(f"{name} {WIDTH_FACTOR * layer['WIDTH']:.3f}")
        spacings.append(f"{name} {WIDTH_FACTOR * layer['SPACING']:.3f}")

    # Spacing doubles with the width, which keeps the trunks off their neighbours' coupling too.
    lines = [
        f"# Clock trunk rule at {WIDTH_FACTOR} times the width of {lef.name}, from scripts/grade/clock_ndr.py",
        f"create_ndr -name clock_trunk -width {{{' '.join(widths)}}} -spacing {{{' '.join(spacings)}}}",
    ]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"clock_ndr: {lines[1]}")


if __name__ == "__main__":
    main()
