#!/usr/bin/env python3
"""Writes the small layouts on which scripts/check_layout.py must fail with the wide plan."""

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from plan import ORIENTATIONS, Plan  # noqa: E402

DBU = 1000
SITE = (0.48, 3.78)


def dbu(value):
    return int(round(value * DBU))


def snap(value, origin, step):
    return origin + int((value - origin) / step + 1e-6) * step


# The wide plan's macros with the NRS store moved 40 um east, into the corridor

def macro_in_corridor(folder):
    plan = Plan(ROOT / "flow" / "plans" / "wide.plan")
    left, bottom = plan.numbers("core")[:2]
    components = []
    for record in plan.macros():
        x = record["x"] + (40.0 if record["role"] == "nrs_store" else 0.0)
        x, y = snap(x, left, SITE[0]), snap(record["y"], bottom, SITE[1])
        components.append(f"- {record['instance']} {record['master']} + FIXED ( {dbu(x)} {dbu(y)} ) "
                          f"{ORIENTATIONS[record['orientation']]} ;")
    die = plan.numbers("die")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mte ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             "PINS 0 ;", "END PINS", "NETS 0 ;", "END NETS", "END DESIGN", ""]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "mte.def").write_text("\n".join(lines))


def main():
    macro_in_corridor(HERE / "macro_in_corridor")


if __name__ == "__main__":
    main()
