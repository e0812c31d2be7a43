"""Readers for the installed IHP SG13G2 kit: technology LEF layers and Liberty headers."""

import os
import re
import sys
from pathlib import Path

KIT = "ihp-sg13g2"


def fail(message):
    print(f"grade: {message}", file=sys.stderr)
    sys.exit(1)


def kit_root():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = Path(root) / KIT / "libs.ref"
    if not path.is_dir():
        fail(f"{path} does not exist")
    return path


def tech_lef():
    path = kit_root() / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
    if not path.is_file():
        fail(f"{path} does not exist")
    return path


def stdcell_libs():
    return sorted((kit_root() / "sg13g2_stdcell" / "lib").glob("sg13g2_stdcell_*.lib"))


def sram_libs(corner):
    return sorted((kit_root() / "sg13g2_sram" / "lib").glob(f"RM_IHPSG13_*_{corner}.lib"))


def lef_layers(path):
    """Layer name -> dict of TYPE, DIRECTION, WIDTH, DCCURRENTDENSITY and SPACING, in file order."""
    layers = {}
    current = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        # layer definitions have no semicolon, unlike the layer lines of vias
        if words[0] == "LAYER" and current is None and len(words) == 2 and ";" not in line:
            current = {"name": words[1]}
            layers[words[1]] = current
        elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
            current = None
        elif current is not None:
            key = words[0]
            if key in ("TYPE", "DIRECTION"):
                current[key] = words[1]
            elif key == "WIDTH" and len(words) == 2:
                current["WIDTH"] = float(words[1])
            elif key == "SPACING" and len(words) == 2:
                current["SPACING"] = float(words[1])
            elif key == "WIDTH" and "SPACINGTABLE" in current and "SPACING" not in current:
                # first row of a parallel-run table: the spacing of the narrowest wires
                current["SPACING"] = float(words[2])
            elif key == "SPACINGTABLE":
                current["SPACINGTABLE"] = True
            elif key == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                current["DCCURRENTDENSITY"] = float(words[2])
    return layers


def liberty_header(path):
    """Library name and the scalar attributes before the first cell."""
    header = {}
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*cell\s*\(", line):
                break
            match = re.match(r"\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                header["library"] = match.group(1)
                continue
            match = re.match(r"\s*(\w+)\s*:\s*\"?([-\w.]+)\"?\s*;", line)
            if match:
                header.setdefault(match.group(1), match.group(2))
    return header
