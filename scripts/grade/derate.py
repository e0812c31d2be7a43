#!/usr/bin/env python3
"""Writes the long-life timing derates as an SDC fragment for the mode constraints."""

import argparse
from pathlib import Path

import kit

# setup corner and derates of the long-life grade
SETUP_VOLTAGE = 1.08
SETUP_TEMPERATURE = 125.0
OCV = 0.05
AGING = 0.04
NET_OCV = 0.05

MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]


def setup_corner():
    found = []
    for path in kit.stdcell_libs():
        header = kit.liberty_header(path)
        voltage = float(header.get("nom_voltage", "nan"))
        temperature = float(header.get("nom_temperature", "nan"))
        if voltage == SETUP_VOLTAGE and temperature == SETUP_TEMPERATURE:
            found.append(header["library"])
    if len(found) != 1:
        kit.fail(f"expected one standard-cell library at {SETUP_VOLTAGE} V and {SETUP_TEMPERATURE:g} C, found {found}")
    return found[0].removeprefix("sg13g2_stdcell_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/grade/derate.sdc")
    args = parser.parse_args()

    corner = setup_corner()

    # The derate covers the SRAMs too, so each needs a view at this corner.
    views = {path.name.removesuffix(f"_{corner}.lib") for path in kit.sram_libs(corner)}
    missing = [name for name in MACROS if name not in views]
    if missing:
        kit.fail(f"no {corner} Liberty for {', '.join(missing)}")

    late_cell = 1 + OCV + AGING
    early_cell = 1 - OCV
    lines = [
        f"# Long-life derates at {corner}: {OCV:.0%} OCV plus {AGING:.0%} aging, from scripts/grade/derate.py",
        "# The global setting reaches every cell, the SRAMs included.",
        f"set_timing_derate -late -cell_delay {late_cell:.2f}",
        f"set_timing_derate -early -cell_delay {early_cell:.2f}",
        f"set_timing_derate -late -net_delay {1 + NET_OCV:.2f}",
        f"set_timing_derate -early -net_delay {1 - NET_OCV:.2f}",
    ]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"derate: {corner}, late cell {late_cell:.2f}, early cell {early_cell:.2f}, nets {NET_OCV:.0%}")


if __name__ == "__main__":
    main()
