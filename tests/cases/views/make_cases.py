#!/usr/bin/env python3
"""Writes the small abstracts that scripts/check_views.py must accept or reject."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
WIDTH, HEIGHT = 100.0, 140.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# name, direction, layer, rectangle; one or two pins on each side of mte.v
PINS = [
    ("clk_core", "INPUT", "Metal5", (0, 70.0, 2, 70.4)),
    ("rst_core_n", "INPUT", "Metal3", (0, 60.0, 0.72, 60.2)),
    ("rf_iq[0]", "INPUT", "Metal3", (0, 100.0, 0.72, 100.2)),
    ("rf_iq[1]", "INPUT", "Metal3", (0, 101.0, 0.72, 101.2)),
    ("dsp_report_ready", "INPUT", "Metal3", (99.28, 20.0, 100, 20.2)),
    ("ring_out_valid", "OUTPUT", "Metal3", (99.28, 22.0, 100, 22.2)),
    ("clk_ring", "INPUT", "Metal3", (99.28, 24.0, 100, 24.2)),
    ("shm_in_valid", "INPUT", "Metal2", (40.0, 139.28, 40.2, 140)),
    ("shm_out_valid", "OUTPUT", "Metal2", (40.0, 0, 40.2, 0.72)),
    ("scan_en", "INPUT", "Metal2", (60.0, 0, 60.2, 0.72)),
]


def rect(values):
    return "        RECT  " + " ".join(f"{value:g}" for value in values) + " ;"


def abstract(title, pins=PINS, vdd_layer="TopMetal2", half_open=None):
    lines = [f"# Written by tests/cases/views/make_cases.py: {title}", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "", "MACRO mte",
             "  FOREIGN mte 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;"]
    for name, direction, layer, shape in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", rect(shape), "    END", f"  END {name}"]
    for supply, use, layer, y in (("VDD", "POWER", vdd_layer, 30.0), ("VSS", "GROUND", "TopMetal2", 50.0)):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;",
                  rect((0, y, WIDTH, y + 2.2)), rect((0, y + 75.6, WIDTH, y + 77.8)), "    END", f"  END {supply}"]
    lines.append("  OBS")
    for layer in LAYERS:
        top = HEIGHT / 2 if layer == half_open else HEIGHT
        lines += [f"    LAYER {layer} ;", rect((0, 0, WIDTH, top))]
    lines += ["  END", "END mte", "END LIBRARY", ""]
    return "\n".join(lines)


def main():
    moved = [(name, direction, layer, (99.28, 101.0, 100, 101.2)) if name == "rf_iq[1]" else
             (name, direction, layer, shape) for name, direction, layer, shape in PINS]
    cases = {
        "good": abstract("every pin on its side, supplies on TopMetal2, every layer obstructed"),
        "wrong_side": abstract("rf_iq[1] on the east edge instead of the west", pins=moved),
        "supply_layer": abstract("VDD on TopMetal1 instead of TopMetal2", vdd_layer="TopMetal1"),
        "open_layer": abstract("Metal3 obstructed over the south half of the outline only", half_open="Metal3"),
    }
    for name, text in cases.items():
        (HERE / f"{name}.lef").write_text(text)


if __name__ == "__main__":
    main()
