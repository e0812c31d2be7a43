#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import outline  # noqa: E402
from plan import ORIENTATIONS, Plan, PlanError  # noqa: E402

# floorplan targets
HALO = 20.0
CORRIDOR = 60.0
READ_REACH = 60.0
BUS_STAGE_REACH = 150.0
BUS_STAGES = {"u_shm.u_north.": "north", "u_shm.u_south.": "south"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# scan targets
CHAINS = 4
BALANCE = 0.05

# The views check compares the abstract's pins with the base's sides.
PIN_SIDES = Plan(Path(__file__).resolve().parents[1] / "flow" / "plans" / "base.plan").pin_sides()

SRAM_1P_512 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_1P_256 = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_1P_64 = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_2P_256 = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAMS = [SRAM_1P_512, SRAM_1P_256, SRAM_1P_64, SRAM_2P_256]

SCAN_FLOPS = set(outline.SCAN_TWIN.values())
LOCKUP_LATCH = "sg13g2_dllrq_1"
FIRST_STAGE = re.compile(r"_sync\.stage1\$")

PARTS = ["settings", "outline", "macros", "corridor", "bus", "reads", "pins", "layers", "scan"]


class Unreadable(Exception):
    pass


# LEF

def read_lef(path, macros):
    """Adds each macro's class, size and pins (direction, use, port boxes) to macros."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    macro = pin = None
    for raw in text.splitlines():
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "boxes": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["boxes"].append(tuple(float(value) for value in words[1:5]))
        elif pin is not None and words[0] == "END" and words[1:] and words[1] in macro["pins"]:
            pin = None


def kit_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Unreadable("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    paths = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    paths += [kit / "sg13g2_sram" / "lef" / f"{name}.lef" for name in SRAMS]
    return paths


# DEF

def statements(section):
    """Statements of a DEF section, each a list of words, without the leading dash."""
    for chunk in section.split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    design = {"components": {}, "pins": {}, "nets": {}, "routed_layers": set(), "rows": []}

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    dbu = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(value) / dbu for value in match.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / dbu, int(y) / dbu, int(count_x) * int(step_x) / dbu, int(count_y)))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else None

    components = section("COMPONENTS")
    if components is None:
        raise Unreadable(f"{path}: no COMPONENTS")
    for words in statements(components):
        name, master = words[0], words[1]
        status = place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                place = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5])
        design["components"][name] = {"master": master, "status": status, "place": place}

    pins = section("PINS")
    if pins is None:
        raise Unreadable(f"{path}: no PINS")
    for words in statements(pins):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["place"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
        design["pins"][words[0]] = pin

    nets = section("NETS")
    if nets is None:
        raise Unreadable(f"{path}: no NETS")
    for words in statements(nets):
        terms = []
        index = 1
        while index < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and position + 1 < len(words):
                design["routed_layers"].add(words[position + 1])
        design["nets"][words[0]] = terms
    design["dbu"] = dbu
    return design


def plain(name):
    return name.replace("\\", "")


# Geometry

def box_of(component, master):
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def orient_point(px, py, width, height, orient):
    """A point of a macro in its own frame, turned as DEF orients it, relative to its lower left corner."""
    turns = {
        "N": (px, py), "S": (width - px, height - py),
        "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FW": (py, px), "FE": (height - py, width - px),
    }
    return turns[orient]


def pin_edge(component, master):
    """The side of a placed macro on which its signal pins lie."""
    x, y, orient = component["place"]
    width, height = master["size"]
    points = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for left, bottom, right, top in pin["boxes"]:
            points.append(orient_point((left + right) / 2, (bottom + top) / 2, width, height, orient))
    if not points:
        return None
    box_width, box_height = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
    distance = {
        "south": max(py for _, py in points),
        "north": max(box_height - py for _, py in points),
        "west": max(px for px, _ in points),
        "east": max(box_width - px for px, _ in points),
    }
    side = min(distance, key=distance.get)
    return side if distance[side] < 5.0 else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


# Flow settings

def read_make_settings(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_tcl_numbers(path, names):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    values = {}
    for name in names:
        match = re.search(rf"^\s*(?:variable|set)\s+{name}\s+([\d.]+)\s*$", text, re.M)
        if match:
            values[name] = float(match.group(1))
    return values


class Checker:
    def __init__(self, args):
        self.args = args
        self.misses = 0
        self.macros = {}
        for path in args.lef or kit_lefs():
            read_lef(path, self.macros)
        self.design = read_def(args.def_file)
        self.settings = read_make_settings(args.config)
        self.plan = Plan(args.plan)
        self.components = self.design["components"]
        for name, component in self.components.items():
            if component["master"] not in self.macros:
                raise Unreadable(f"{name}: no LEF for {component['master']}")

        # outline as the flow takes it
        self.die_setting, self.die_source = self.outline_setting("DIE_AREA")
        self.core, self.core_source = self.outline_setting("CORE_AREA")

        self.sram_names = sorted(name for name, component in self.components.items()
                                 if self.macros[component["master"]]["class"] == "BLOCK")
        for name in self.sram_names:
            if self.components[name]["place"] is None:
                raise Unreadable(f"macro {plain(name)} is not placed")
        self.sram_boxes = {name: box_of(self.components[name], self.macros[self.components[name]["master"]])
                           for name in self.sram_names}

    def outline_setting(self, name):
        """Four numbers of DIE_AREA or CORE_AREA and where they come from. config.mk reads them from
        the description's die and core records; numbers written in their place stand as they are."""
        value = self.settings.get(name)
        if value is None:
            raise Unreadable(f"{self.args.config}: no {name}")
        match = re.fullmatch(r"\$\(shell sed -n 's/\^(\w+) //p' \$\(PLAN_FILE\)\)", value)
        if match:
            return self.plan.numbers(match.group(1)), f"the {match.group(1)} record"
        try:
            numbers = tuple(float(word) for word in value.split())
        except ValueError:
            numbers = ()
        if len(numbers) != 4:
            raise Unreadable(f"{self.args.config}: {name} is neither four numbers nor a record of the description")
        return numbers, f"numbers in {self.args.config}"

    def result(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.misses += 1

    # Settings

    def check_settings(self):
        halo = self.settings.get("MACRO_PLACE_HALO", "").split()
        self.result(halo == [f"{HALO:g}", f"{HALO:g}"], "macro halo setting",
                    f"MACRO_PLACE_HALO is '{' '.join(halo)}', target {HALO:g} um on each side")
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        self.result((low, high) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]), "routing layer settings",
                    f"{low} to {high}, target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        constants = read_tcl_numbers(self.args.plan_tcl, ["halo", "corridor", "read_reach"])
        self.result(constants.get("halo") == HALO and constants.get("corridor") == CORRIDOR and
                    constants.get("read_reach") == READ_REACH, "floorplan script settings",
                    f"halo {constants.get('halo')}, corridor {constants.get('corridor')} and read reach "
                    f"{constants.get('read_reach')} um in {self.args.plan_tcl}, target {HALO:g}, {CORRIDOR:g} and "
                    f"{READ_REACH:g}")
        same = all(abs(a - b) < 0.005 for a, b in zip(self.die_setting + self.core,
                                                      self.plan.numbers("die") + self.plan.numbers("core")))
        self.result(same, "outline settings",
                    f"DIE_AREA from {self.die_source}, CORE_AREA from {self.core_source}, "
                    f"{'equal to' if same else 'other than'} the die and core of {self.args.plan}")
        chains = read_tcl_numbers(self.args.stitch, ["chain_count"]).get("chain_count")
        self.result(chains == CHAINS, "scan stitch setting", f"chain_count {chains} in {self.args.stitch}, target {CHAINS}")

    # Outline and utilization

    def check_outline(self):
        die = self.design["die"]
        self.result(all(abs(a - b) < 0.005 for a, b in zip(die, self.die_setting)), "die",
                    f"DEF {die}, DIE_AREA {self.die_setting}")
        left, bottom, right, top = self.core
        inside = die[0] <= left < right <= die[2] and die[1] <= bottom < top <= die[3]
        self.result(inside, "core inside die", f"core {self.core}")

        width = right - left
        height = top - bottom
        side, target, tolerance = self.plan.aspect()
        ratio, other = (height / width, "east-west") if side == "north-south" else (width / height, "north-south")
        self.result(abs(ratio / target - 1) <= tolerance, "aspect",
                    f"core {width:.2f} x {height:.2f} um, {side} {ratio:.3f} times {other}, "
                    f"target {target:g} within {tolerance:.0%}")

        rows = self.design["rows"]
        if rows:
            row_height = self.row_height()
            row_box = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
                       max(x + length for x, _, length, _ in rows),
                       max(y + count * row_height for _, y, _, count in rows))
            same = all(abs(a - b) < 0.01 for a, b in zip(row_box, self.core))
            self.result(same, "rows span the core", f"rows {tuple(round(v, 2) for v in row_box)}")

        macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in self.sram_boxes.values())
        usage = outline.cell_usage(self.args.cells)
        _, cells, scan = outline.placed_area(usage)
        core_area = width * height
        utilization = (macro_area + cells + scan) / core_area

        # The outline stays once it is set. A later netlist may fill it less,
        # as the clock gates' netlist does, but never more than the ceiling.
        ceiling = self.plan.numbers("utilization")[0] / 100
        self.result(utilization <= ceiling, "utilization",
                    f"{utilization:.1%} of {core_area:.0f} um2 (macros {macro_area:.0f}, synthesized cells "
                    f"{cells:.0f}, scan swap {scan:.0f} um2), at most {ceiling:.0%}")

        # Spare cells stand outside the synthesized netlist, so the held figure
        # leaves them out, and the placed one is given with and without them.
        placed = {name: c for name, c in self.components.items()
                  if c["place"] and self.macros[c["master"]]["class"] != "BLOCK"}
        if placed:
            def area(names):
                return sum(self.macros[placed[name]["master"]]["size"][0] *
                           self.macros[placed[name]["master"]]["size"][1] for name in names)
            cell_area = area(placed)
            spares = [name for name in placed if name.startswith("spare_")]
            spare_area = area(spares)
            print(f"note  placed utilization {(cell_area + macro_area) / core_area:.1%} "
                  f"with {len(placed)} standard cells of {cell_area:.0f} um2, repair buffers and spares included; "
                  f"{(cell_area - spare_area + macro_area) / core_area:.1%} without the {len(spares)} spare cells "
                  f"of {spare_area:.0f} um2")

    def row_height(self):
        heights = {self.macros[c["master"]]["size"][1] for c in self.components.values()
                   if self.macros[c["master"]]["class"] == "CORE"}
        return min(heights) if heights else 3.78

    # Macros: place and orientation, halo and pin edges

    def snap(self, x, y):
        """A point moved down and west onto the site grid of the core."""
        left, bottom = self.core[:2]
        return (left + math.floor((x - left) / outline.SITE_WIDTH + 1e-6) * outline.SITE_WIDTH,
                bottom + math.floor((y - bottom) / outline.ROW_HEIGHT + 1e-6) * outline.ROW_HEIGHT)

    def described_macros(self):
        """Each macro record with its place on the site grid and its box, by plain instance name."""
        described = {}
        for record in self.plan.macros():
            master = self.macros.get(record["master"])
            if master is None:
                raise Unreadable(f"{self.args.plan}: macro {record['role']}: no LEF for {record['master']}")
            place = self.snap(record["x"], record["y"]) + (ORIENTATIONS[record["orientation"]],)
            described[plain(record["instance"])] = dict(record, place=place, box=box_of({"place": place}, master))
        return described

    def check_macros(self):
        core = self.core
        described = self.described_macros()
        srams = {plain(name): name for name in self.sram_names}
        unrecorded = sorted(name for name in srams if name not in described)
        self.result(not unrecorded, "every macro has a record", ", ".join(unrecorded) if unrecorded
                    else f"{len(srams)} macros in {self.args.plan}")
        for instance, record in described.items():
            name = srams.get(instance)
            if name is None or self.components[name]["master"] != record["master"]:
                self.result(False, f"macro {record['role']}", f"no {record['master']} named {instance}")
                continue
            x, y, orient = self.components[name]["place"]
            want_x, want_y, want_orient = record["place"]
            ok = abs(x - want_x) < 0.005 and abs(y - want_y) < 0.005 and orient == want_orient
            self.result(ok, f"macro {record['role']} {instance}",
                        f"at ({x:.2f}, {y:.2f}) {orient}, target ({want_x:.2f}, {want_y:.2f}) {want_orient}")

        # inside the core, on their keep-outs
        for name, box in self.sram_boxes.items():
            inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] \
                and box[3] <= core[3] + 1e-6
            self.result(inside, f"macro inside core {plain(name)}", f"{tuple(round(v, 2) for v in box)}")
        names = list(self.sram_boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                distance = gap(self.sram_boxes[first], self.sram_boxes[second])
                if distance < HALO - 1e-6:
                    self.result(False, "macro spacing", f"{plain(first)} and {plain(second)} {distance:.2f} um apart, "
                                f"halo {HALO:g}")
        halos = {name: (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
                 for name, box in self.sram_boxes.items()}
        intruders = []
        for name, component in self.components.items():
            if component["place"] is None or name in self.sram_boxes:
                continue
            box = box_of(component, self.macros[component["master"]])
            for macro, halo in halos.items():
                if overlaps(box, halo):
                    intruders.append(f"{plain(name)} in the halo of {plain(macro)}")
        self.result(not intruders, "halos free of standard cells",
                    f"{len(intruders)} cells, such as {intruders[0]}" if intruders else "")
        row_height = self.row_height()
        row_hits = [f"row at y {y:.2f}" for x, y, length, count in self.design["rows"]
                    for halo in halos.values() if overlaps((x, y, x + length, y + count * row_height), halo)]
        self.result(not row_hits, "rows cut back by the halos",
                    f"{len(row_hits)} rows, such as the {row_hits[0]}" if row_hits else "")

        # pins facing their logic
        facing = {}
        for name in self.sram_names:
            component = self.components[name]
            master = self.macros[component["master"]]
            side = pin_edge(component, master)
            box = self.sram_boxes[name]
            facing[name] = side
            if side is None:
                self.result(False, f"pin edge of {plain(name)}", "its LEF pins lie on no single edge")
                continue
            room = {"south": box[1] - core[1], "north": core[3] - box[3],
                    "west": box[0] - core[0], "east": core[2] - box[2]}[side]
            self.result(room >= HALO, f"pins of {plain(name)} face the core",
                        f"pin edge {side}, {room:.2f} um from the core edge")
            centre = self.logic_centre(name)
            if centre is None:
                self.result(False, f"pins of {plain(name)} face their logic", "no placed cell on its signal nets")
                continue
            middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            toward = {"south": centre[1] < middle_y, "north": centre[1] > middle_y,
                      "west": centre[0] < middle_x, "east": centre[0] > middle_x}[side]
            self.result(toward, f"pins of {plain(name)} face their logic",
                        f"pin edge {side}, its cells centre on ({centre[0]:.0f}, {centre[1]:.0f})")

        # transform banks in facing pairs, the upper one's pins to the south
        banks = sorted((name for name in self.sram_names if self.components[name]["master"] == SRAM_2P_256),
                       key=lambda name: -self.sram_boxes[name][3])
        if banks:
            pattern = [facing[name] for name in banks]
            expected = ["south", "north"] * (len(banks) // 2)
            channels = [self.sram_boxes[upper][1] - self.sram_boxes[lower][3]
                        for upper, lower in zip(banks[0::2], banks[1::2])]
            self.result(pattern == expected, "transform banks in facing pairs",
                        f"pin edges from north to south: {' '.join(str(side) for side in pattern)}; channels "
                        f"{' and '.join(f'{channel:.2f}' for channel in channels)} um")

    def logic_centre(self, macro):
        xs, ys = [], []
        for net, terms in self.design["nets"].items():
            if not any(instance == macro for instance, _ in terms):
                continue
            if len(terms) > 32 or any(instance == "PIN" for instance, _ in terms):
                continue
            for instance, _ in terms:
                component = self.components.get(instance)
                if instance == macro or component is None or component["place"] is None:
                    continue
                box = box_of(component, self.macros[component["master"]])
                xs.append((box[0] + box[2]) / 2)
                ys.append((box[1] + box[3]) / 2)
        if not xs:
            return None
        return sum(xs) / len(xs), sum(ys) / len(ys)

    # Bus corridor

    def check_corridor(self):
        left, bottom, right, top = self.core
        corridor_left, corridor_right = self.plan.numbers("corridor")
        width = corridor_right - corridor_left
        inside = left <= corridor_left and corridor_right <= right
        self.result(width >= CORRIDOR and inside, "corridor width",
                    f"x {corridor_left:.2f} to {corridor_right:.2f} um, {width:.2f} um wide, target {CORRIDOR:g} um "
                    f"inside the core")
        strip = (corridor_left, bottom, corridor_right, top)
        blocked = [f"{plain(name)} {'stands' if overlaps(box, strip) else 'has its halo'} in it"
                   for name, box in sorted(self.sram_boxes.items())
                   if overlaps((box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO), strip)]
        self.result(not blocked, "corridor free of macros and halos",
                    "; ".join(blocked) if blocked else f"over the core height, y {bottom:.2f} to {top:.2f} um")

        # Narrowest core that keeps the corridor
        # At every height, the described macros west and east of the corridor
        # need their own width and one halo each, since they may stand
        # against the core edges.
        described = self.described_macros()
        across = [name for name, record in described.items()
                  if record["box"][0] < corridor_right and corridor_left < record["box"][2]]
        if across:
            self.result(False, "core width for the corridor", f"described across the corridor: {', '.join(across)}")
            return
        kept = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO)
                for b in (record["box"] for record in described.values())]
        cuts = sorted({bottom, top} | {min(max(v, bottom), top) for b in kept for v in (b[1], b[3])})
        needed = width
        needed_at = None
        for low, high in zip(cuts, cuts[1:]):
            if high - low < 1e-6:
                continue
            middle = (low + high) / 2
            need = sum(b[2] - b[0] - HALO for b in kept if b[1] < middle < b[3]) + width
            if need > needed:
                needed, needed_at = need, (low, high)
        where = f" (y {needed_at[0]:.2f} to {needed_at[1]:.2f})" if needed_at else ""
        self.result(right - left >= needed, "core width for the corridor",
                    f"with the described macros west and east of it, each with one halo, the corridor needs "
                    f"a core {needed:.2f} um wide{where}; the core is {right - left:.2f} um wide")

    # Through-bus stages

    def check_bus(self):
        die = self.design["die"]
        for prefix, side in BUS_STAGES.items():
            flops = [name for name, component in self.components.items()
                     if plain(name).startswith(prefix) and re.match(r"sg13g2_s?df", component["master"])]
            if not flops:
                self.result(False, f"bus stage {prefix.rstrip('.')}", "no flops found")
                continue
            distances = []
            for name in flops:
                component = self.components[name]
                if component["place"] is None:
                    raise Unreadable(f"{plain(name)} is not placed")
                box = box_of(component, self.macros[component["master"]])
                centre = (box[1] + box[3]) / 2
                distances.append((die[3] - centre if side == "north" else centre - die[1], name))
            worst, name = max(distances)
            far = sum(1 for distance, _ in distances if distance > BUS_STAGE_REACH)
            self.result(far == 0, f"bus stage {prefix.rstrip('.')}",
                        f"{len(flops)} flops, {far} over {BUS_STAGE_REACH:g} um from the {side} edge, "
                        f"the farthest {plain(name)} at {worst:.1f} um")

    # SRAM read registers

    def check_reads(self):
        self.build_connectivity()
        for name in self.sram_names:
            component = self.components[name]
            master = self.macros[component["master"]]
            x, y, orient = component["place"]
            width, height = master["size"]
            distances = []
            buffered = []
            unread = []
            for pin, entry in sorted(master["pins"].items()):
                if "_DOUT" not in pin or not entry["boxes"]:
                    continue
                net = self.net_of.get((name, pin))
                loads = [load for load in self.loads.get(net, [])
                         if not self.components[load[0]]["master"].startswith("sg13g2_antenna")]
                if not loads:
                    continue
                if any(self.repeater_output(instance) for instance, _ in loads):
                    buffered.append(pin)
                flops = [instance for instance, load_pin, inverted in self.reached(net)
                         if load_pin == "D" and re.match(r"sg13g2_s?df", self.components[instance]["master"])]
                if len(flops) != 1:
                    unread.append(pin)
                    continue
                left, bottom, right, top = entry["boxes"][0]
                px, py = orient_point((left + right) / 2, (bottom + top) / 2, width, height, orient)
                flop = box_of(self.components[flops[0]], self.macros[self.components[flops[0]]["master"]])
                distance = abs((flop[0] + flop[2]) / 2 - x - px) + abs((flop[1] + flop[3]) / 2 - y - py)
                distances.append((distance, flops[0], pin))
            if not distances:
                self.result(False, f"read flops of {plain(name)}", "no DOUT pin drives a flop")
                continue
            worst, flop, pin = max(distances)
            problems = []
            if worst > READ_REACH:
                far = sum(1 for distance, _, _ in distances if distance > READ_REACH)
                problems.append(f"{far} stand over {READ_REACH:g} um from their DOUT pin, "
                                f"the worst {plain(flop)} {worst:.1f} um from {pin}")
            if buffered:
                problems.append(f"{len(buffered)} DOUT nets buffered, such as {buffered[0]}")
            if unread:
                problems.append(f"{len(unread)} DOUT nets reach no single flop, such as {unread[0]}")
            self.result(not problems, f"read flops of {plain(name)}",
                        "; ".join(problems) if problems else
                        f"{len(distances)} flops, the worst {worst:.1f} um from its DOUT pin, target {READ_REACH:g} um")

    # Pins

    def check_pins(self):
        die = self.design["die"]
        pin_sides = self.plan.pin_sides()
        wrong = []
        unplaced = []
        unknown = []
        for name, pin in sorted(self.design["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            bare = plain(name)
            sides = sorted({side for side, patterns in pin_sides.items()
                            if any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)})
            if len(sides) != 1:
                unknown.append(bare)
                continue
            if pin["place"] is None:
                unplaced.append(bare)
                continue
            x, y = pin["place"]
            distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            actual = min(distance, key=distance.get)
            if actual != sides[0] or distance[actual] > 1.0:
                wrong.append(f"{bare} on the {actual}, target {sides[0]}")
        self.result(not unknown, "every pin has a side", ", ".join(unknown[:5]))
        self.result(not unplaced, "every pin placed", ", ".join(unplaced[:5]))
        self.result(not wrong, "pin sides", f"{len(wrong)} pins, such as {', '.join(wrong[:3])}" if wrong else "")

    # Layers

    def check_layers(self):
        pin_layers = {layer for pin in self.design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                      for layer in pin["layers"]}
        outside = sorted(pin_layers - set(SIGNAL_LAYERS))
        self.result(not outside, "signal pin layers", f"on {', '.join(sorted(pin_layers))}")
        routed = {layer for layer in self.design["routed_layers"] if not layer.startswith("(")}
        outside = sorted(layer for layer in routed if layer not in SIGNAL_LAYERS and not layer.startswith("Via")
                         and not layer.endswith("_VIA") and "via" not in layer.lower())
        self.result(not outside, "signal wire layers",
                    f"wires on {', '.join(outside)}" if outside else
                    (f"on {', '.join(sorted(routed))}" if routed else "no signal wires yet"))

    # Scan chains

    def pin_direction(self, instance, pin):
        component = self.components.get(instance)
        if component is None:
            return None
        entry = self.macros[component["master"]]["pins"].get(pin)
        return entry["direction"] if entry else None

    def build_connectivity(self):
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, terms in self.design["nets"].items():
            for instance, pin in terms:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                direction = self.pin_direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((instance, pin))

    def repeater_output(self, instance):
        """Output pin and inversion of a buffer or inverter, or None for any other cell."""
        master = self.components[instance]["master"]
        if master.startswith("sg13g2_buf_"):
            return "X", False
        if master.startswith("sg13g2_inv_"):
            return "Y", True
        return None

    def clock_source(self, instance, pin):
        """The port that clocks a pin, through buffers, inverters and clock gates."""
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return plain(source[1])
            master = self.components[source[0]]["master"]
            entry = "CLK" if "lgcp" in master else "A"
            net = self.net_of.get((source[0], entry))
        return None

    def reached(self, net):
        """Pins that a net reaches through buffers and inverters, each with the parity of the inverters."""
        found = []
        seen = set()
        todo = [(net, False)]
        while todo:
            current, inverted = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                repeater = None if instance == "PIN" else self.repeater_output(instance)
                if repeater and pin == "A":
                    todo.append((self.net_of.get((instance, repeater[0])), inverted != repeater[1]))
                else:
                    found.append((instance, pin, inverted))
        return found

    def scan_successors(self, net):
        """Scan inputs, lockup latch inputs and scan outputs that a net reaches through repeaters."""
        found = []
        for instance, pin, inverted in self.reached(net):
            if instance == "PIN":
                if plain(pin).startswith("scan_out"):
                    found.append(("PIN", plain(pin), inverted))
                continue
            master = self.components[instance]["master"]
            if (master in SCAN_FLOPS and pin == "SCD") or (master == LOCKUP_LATCH and pin == "D"):
                found.append((instance, pin, inverted))
        return found

    def check_scan(self):
        self.build_connectivity()
        flops = {name for name, c in self.components.items() if c["master"] in SCAN_FLOPS}
        latches = {name for name, c in self.components.items() if c["master"] == LOCKUP_LATCH}
        other_registers = [plain(name) for name, c in self.components.items()
                       if re.match(r"sg13g2_(s?df|dl[hl])", c["master"])
                       and c["master"] not in SCAN_FLOPS and c["master"] != LOCKUP_LATCH]
        self.result(not other_registers, "every flop a scan flop", ", ".join(other_registers[:5]))
        if not flops:
            self.result(False, "scan flops", "none found")
            return

        domain = {}
        for name in flops:
            domain[name] = self.clock_source(name, "CLK")
        for name in latches:
            domain[name] = self.clock_source(name, "GATE_N")
        unclocked = [plain(name) for name, clock in domain.items() if clock is None]
        self.result(not unclocked, "every scan cell traced to a clock port", ", ".join(unclocked[:5]))

        scan_enable = self.design["pins"].get("scan_en", {}).get("net")
        loose = [plain(name) for name in flops if self.net_of.get((name, "SCE")) is None or
                 not self.reaches_port(self.net_of[(name, "SCE")], "scan_en")]
        self.result(scan_enable is not None and not loose, "scan enables on scan_en",
                    f"{len(loose)} flops, such as {', '.join(loose[:3])}" if loose else "")

        # synchronizer stages: named first stages and the flop that each one's Q feeds at D
        second_of = {}
        for name in flops:
            if not FIRST_STAGE.search(plain(name)):
                continue
            seconds = [instance for instance, pin, inverted in self.reached(self.net_of.get((name, "Q")))
                       if pin == "D" and instance in flops and not inverted]
            if len(seconds) != 1:
                self.result(False, f"synchronizer {plain(name)}", f"its Q feeds {len(seconds)} flops at D")
                continue
            second_of[name] = seconds[0]
        print(f"note  {len(second_of)} synchronizer first stages")

        chains = []
        stitched = set()
        for index in range(CHAINS):
            port = f"scan_in[{index}]"
            if port not in self.design["pins"]:
                self.result(False, f"chain {index}", f"no port {port}")
                chains.append(None)
                continue
            chain, problem = self.trace_chain(index)
            if problem:
                self.result(False, f"chain {index}", problem)
            chains.append(chain)
            for item in chain:
                if item in stitched:
                    self.result(False, f"chain {index}", f"{plain(item)} is stitched twice")
                stitched.add(item)
        missing = flops - stitched
        self.result(not missing, "every scan flop on a chain",
                    f"{len(missing)} left out, such as {', '.join(plain(n) for n in sorted(missing)[:3])}"
                    if missing else f"{len(flops)} flops")

        lengths = [sum(1 for item in chain if item in flops) for chain in chains if chain is not None]
        if len(lengths) == CHAINS and min(lengths) > 0:
            spread = max(lengths) / min(lengths) - 1
            self.result(spread <= BALANCE, "chain balance",
                        f"lengths {' '.join(str(n) for n in lengths)}, longest {spread:.1%} over the shortest, "
                        f"target {BALANCE:.0%}")
        else:
            self.result(False, "chain balance", f"lengths {lengths}")

        for index, chain in enumerate(chains):
            if not chain:
                continue
            self.check_chain_order(index, chain, flops, latches, domain, second_of)

    def reaches_port(self, net, port):
        """Whether a net carries a port's value through repeaters, uninverted."""
        inverted = False
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return False
            if source[0] == "PIN":
                return plain(source[1]) == port and not inverted
            repeater = self.repeater_output(source[0])
            if repeater is None:
                return False
            inverted = inverted != repeater[1]
            net = self.net_of.get((source[0], "A"))
        return False

    def trace_chain(self, index):
        chain = []
        net = self.design["pins"][f"scan_in[{index}]"]["net"]
        for _ in range(len(self.components) + 2):
            successors = self.scan_successors(net)
            if len(successors) != 1:
                names = ", ".join(plain(instance) if instance != "PIN" else pin for instance, pin, _ in successors)
                return chain, f"after {len(chain)} cells the chain reaches {len(successors)} scan inputs ({names})"
            instance, pin, inverted = successors[0]
            if inverted:
                where = pin if instance == "PIN" else plain(instance)
                return chain, f"after {len(chain)} cells the chain reaches {where} inverted"
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    return chain, f"ends at {pin}"
                return chain, None
            chain.append(instance)
            net = self.net_of.get((instance, "Q"))
        return chain, "does not end"

    def check_chain_order(self, index, chain, flops, latches, domain, second_of):
        problems = []
        for position, item in enumerate(chain):
            following = chain[position + 1] if position + 1 < len(chain) else None
            if item in second_of:
                if following is None:
                    problems.append(f"ends on the first stage {plain(item)}")
                elif following != second_of[item]:
                    kind = "a lockup latch" if following in latches else plain(following)
                    problems.append(f"first stage {plain(item)} is followed by {kind}, "
                                    f"not its second stage {plain(second_of[item])}")
            if item in latches:
                before = chain[position - 1] if position else None
                if before is None or following is None or before in latches or following in latches:
                    problems.append(f"lockup latch {plain(item)} without a flop on each side")
                    continue
                if domain[before] == domain[following]:
                    problems.append(f"lockup latch {plain(item)} where the chain stays on {domain[before]}")
                if domain[item] != domain[before]:
                    problems.append(f"lockup latch {plain(item)} on {domain[item]}, "
                                    f"its launching flop on {domain[before]}")
            elif item in flops and following in flops and domain[item] != domain[following]:
                problems.append(f"{plain(item)} on {domain[item]} to {plain(following)} on {domain[following]} "
                                f"without a lockup latch")
        changes = sum(1 for item in chain if item in latches)
        self.result(not problems, f"chain {index} order",
                    "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
                    if problems else f"{changes} domain changes, through lockup latches")

    def run(self, parts):
        for part in parts:
            print(f"-- {part}")
            getattr(self, f"check_{part}")()
        return self.misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/place/mte.def", metavar="DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--plan", default="flow/plans/base.plan", help="floorplan description")
    parser.add_argument("--plan-tcl", default="flow/plan.tcl", help="the floorplan scripts' constants")
    parser.add_argument("--stitch", default="flow/scan_stitch.tcl")
    parser.add_argument("--cells", default="build/synth/cells.txt", help="synthesized cell usage")
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's cells and SRAMs")
    parser.add_argument("--only", default=",".join(PARTS), help=f"some of {','.join(PARTS)}")
    args = parser.parse_args()

    parts = [part for part in args.only.split(",") if part]
    unknown = [part for part in parts if part not in PARTS]
    if unknown or not parts:
        print(f"layout check: unknown part {', '.join(unknown)}", file=sys.stderr)
        return 2
    try:
        misses = Checker(args).run(parts)
    except (Unreadable, PlanError, SystemExit) as error:
        print(f"FAIL  {error}")
        print("LAYOUT CHECK FAIL: input unreadable")
        return 1
    print(f"LAYOUT CHECK {'PASS' if misses == 0 else 'FAIL'}: {misses} misses in {', '.join(parts)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
