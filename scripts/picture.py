#!/usr/bin/env python3
# Pictures of the routed layout: floorplan with SRAMs and through bus, and placement by unit

import argparse
import glob
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plan import Plan, PlanError  # noqa: E402

SRAM_FUNCTIONS = {
    "u_meas.u_state.u_macro": "cell state",
    "u_smp.u_ram.u_macro": "sample ring",
    "u_nrs.u_store.u_macro": "NRS store",
    "u_fft.g_bank[0].u_bank.u_sram.u_macro": "transform bank 0",
    "u_fft.g_bank[1].u_bank.u_sram.u_macro": "transform bank 1",
    "u_fft.g_bank[2].u_bank.u_sram.u_macro": "transform bank 2",
    "u_fft.g_bank[3].u_bank.u_sram.u_macro": "transform bank 3",
    "u_meas.u_chan.u_macro": "channel estimates",
}

LARGE_NET = 32

# unit, instance prefixes, colour, prefixes as the legend gives them
UNITS = [
    ("front end", ["u_fe"], "#e6194b", "u_fe"),
    ("sample ring", ["u_smp"], "#f58231", "u_smp"),
    ("transform", ["u_fft"], "#4363d8", "u_fft"),
    ("NRS extraction", ["u_nrs"], "#3cb44b", "u_nrs"),
    ("measurement", ["u_meas"], "#42d4f4", "u_meas"),
    ("scheduler and loops", ["u_sched"], "#911eb4", "u_sched"),
    ("report queue", ["u_rpt"], "#f032e6", "u_rpt"),
    ("register ring node", ["u_rring_node"], "#bfef45", "u_rring_node"),
    ("register ring, core side", ["u_rring_core"], "#9a6324", "u_rring_core"),
    ("through bus", ["u_shm"], "#ffe119", "u_shm"),
    ("resets and scan lockups", ["u_core_reset_sync", "u_ring_reset_sync", "scan_lockup"], "#808000",
     "u_*_reset_sync, scan_lockup_*"),
    ("spare cells", ["spare"], "#469990", "spare_*"),
    ("high-fanout nets", [], "#a0a0a0", "only on nets of over %d pins" % LARGE_NET),
]

METALS = [
    ("Metal1", "#3d5fb0"),
    ("Metal2", "#a8404e"),
    ("Metal3", "#3f8f4a"),
    ("Metal4", "#b08a3a"),
    ("Metal5", "#8a55b8"),
]

PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna)")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)")
GATE_CELL = re.compile(r"sg13g2_s?lgcp\w*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def clean(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = text.index("\n" + name + " ")
    end = text.index("\nEND " + name, start)
    return text[start:end]


# Placement and connectivity of the DEF
def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / dbu for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    cells = {}
    for statement in section(text, "COMPONENTS").split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = clean(words[1]), words[2]
        if (PHYSICAL_CELL.match(master) and not name.startswith("spare_")) or master not in sizes:
            continue
        match = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        if not match:
            continue
        x, y = float(match.group(2)) / dbu, float(match.group(3)) / dbu
        width, height = sizes[master]
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, db.DBox(x, y, x + width, y + height))

    nets = {}
    clock_nets = set()
    for statement in section(text, "NETS").split(";")[1:]:
        header = statement.split("+ ROUTED")[0]
        words = header.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = clean(words[1])
        nets[name] = [(clean(instance), pin) for instance, pin in CONNECTION.findall(header)]
        if "USE CLOCK" in header:
            clock_nets.add(name)
    return die, cells, nets, clock_nets


# Every cell by unit
# Only registers and SRAM ties keep their RTL names after synthesis. A gate
# or repair buffer takes the unit that most of its neighbours on small nets
# have, in rings outwards from the named cells. Spare cells give no unit to
# their neighbours, since a spare flop shares only its scan and control nets.
# Cells left over sit only on large nets, such as the reset and scan enable
# trees.
def assign_units(cells, nets, clock_nets, clock_cells):
    unit_of = {}
    for name in cells:
        if name in clock_cells:
            unit_of[name] = "clock tree"
            continue
        for unit, prefixes, colour, shown in UNITS:
            if any(name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "_")
                   for prefix in prefixes):
                unit_of[name] = unit
                break

    neighbours = {}
    for net, connections in nets.items():
        if net in clock_nets or len(connections) > LARGE_NET:
            continue
        members = [instance for instance, pin in connections if instance in cells]
        for instance in members:
            neighbours.setdefault(instance, []).extend(member for member in members if member != instance)

    pending = [name for name in cells if name not in unit_of and not cells[name][0].startswith("RM_")]
    while pending:
        found = {}
        for name in pending:
            votes = {}
            for other in neighbours.get(name, []):
                unit = unit_of.get(other)
                if unit and unit not in ("clock tree", "spare cells"):
                    votes[unit] = votes.get(unit, 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        unit_of.update(found)
        pending = [name for name in pending if name not in found]
    for name in pending:
        unit_of[name] = UNITS[-1][0]
    return unit_of


# Clock tree cells, the domain of each clock net and the gated nets
def trace_clocks(cells, nets, clock_nets, gates):
    on_clock = {}
    for net in clock_nets:
        for instance, pin in nets[net]:
            if instance in cells and (CLOCK_CELL.match(cells[instance][0]) or instance.startswith("clk")):
                on_clock.setdefault(instance, []).append(net)
    domain = {}
    gated = set()
    for root in ("clk_core", "clk_ring"):
        queue = [(root, False)]
        while queue:
            net, behind_gate = queue.pop()
            if net in domain or net not in clock_nets:
                continue
            domain[net] = root
            if behind_gate:
                gated.add(net)
            for instance, pin in nets[net]:
                queue.extend((other, behind_gate or instance in gates) for other in on_clock.get(instance, []))
    return set(on_clock), domain, gated


# Spare clusters of the flow's list: name and cell names of each
def read_spares(path):
    clusters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "coverage":
                continue
            if words[0] == "cluster" and len(words) == 5:
                clusters.setdefault(words[1], [])
            elif words[0] == "cell" and len(words) == 6:
                clusters.setdefault(words[1], []).append(clean(words[2]))
            else:
                raise SystemExit("picture: %s:%d: unreadable line" % (path, number))
    if not clusters:
        raise SystemExit("picture: %s lists no spare cluster" % path)
    return clusters


# Routing shapes of the DEF, with their nets
def read_routing(path, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_pins = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.produce_cell_outlines = False
    config.net_property_name = "net"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def routing_shapes(layout, metal, select=None):
    layer = layout.find_layer(db.LayerInfo(metal))
    if layer is None:
        return []
    shapes = []
    for shape in layout.top_cell().shapes(layer).each():
        if select is None or select(shape.property("net")):
            polygon = shape.dpolygon
            if polygon is not None:
                shapes.append(polygon)
    return shapes


class Canvas:
    """A scratch layout in um with its layer styles, saved as a picture."""

    def __init__(self, background, text_colour):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.background = background
        self.text_colour = text_colour
        self.styles = []
        self.layers = {}
        self.text_layer = self.layout.layer(db.LayerInfo(1000, 0))
        self.view = None

    def layer(self, name, fill, frame=None, width=1, hollow=False, line_style=-1):
        if name not in self.layers:
            index = self.layout.layer(db.LayerInfo(len(self.layers) + 1, 0))
            self.layers[name] = index
            self.styles.append((index, fill, frame or fill, width, hollow, line_style))
        return self.layers[name]

    def box(self, layer, box):
        self.top.shapes(self.layers[layer]).insert(box)

    def polygon(self, layer, polygon):
        self.top.shapes(self.layers[layer]).insert(polygon)

    # Text in the view's scalable sans font. Its glyphs are about 0.9 of
    # their height wide, and the width returned is that estimate.
    def text(self, string, x, y, height, anchor="center"):
        align = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
        text = db.DText(string, db.DTrans(db.DVector(x, y)), height, -1)
        text.halign = align[anchor]
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(self.text_layer).insert(text)
        return 0.9 * height * len(string)

    def label(self, lines, x, y, height, box_layer="label box"):
        """Lines of text centred at x, y on a solid box."""
        gap = 0.35 * height
        total = len(lines) * height + (len(lines) - 1) * gap
        top = y + total / 2
        widest = 0.0
        for index, line in enumerate(lines):
            size = height if index == 0 else 0.8 * height
            widest = max(widest, self.text(line, x, top - size / 2, size))
            top -= size + gap
        pad = 0.5 * height
        self.top.shapes(self.layers[box_layer]).insert(
            db.DBox(x - widest / 2 - pad, y - total / 2 - pad, x + widest / 2 + pad, y + total / 2 + pad))

    # The view takes the layout over, so one view serves every save.
    def save(self, path, area, width, threads):
        if self.view is None:
            self.view = lay.LayoutView()
            self.view.set_config("background-color", self.background)
            self.view.set_config("grid-visible", "false")
            self.view.set_config("text-visible", "true")
            self.view.set_config("text-font", "2")
            self.view.set_config("apply-text-trans", "true")
            self.view.set_config("text-lazy-rendering", "false")
            self.view.set_config("text-color", self.text_colour)
            self.view.set_config("drawing-workers", str(threads))
            self.view.show_layout(self.layout, False)
            self.view.max_hier()
            self.view.clear_layers()
            for index, fill, frame, line_width, hollow, line_style in self.styles:
                node = lay.LayerPropertiesNode()
                info = self.layout.get_info(index)
                node.source = "%d/%d@1" % (info.layer, info.datatype)
                node.fill_color = int(fill[1:], 16)
                node.frame_color = int(frame[1:], 16)
                node.dither_pattern = 1 if hollow else 0
                node.width = line_width
                node.line_style = line_style
                self.view.insert_layer(self.view.end_layers(), node)

            # The view marks every text origin with a dot in the layer's
            # frame colour, so the text layer is framed in the background
            # colour and the text takes the view's own text colour.
            node = lay.LayerPropertiesNode()
            node.source = "1000/0@1"
            node.fill_color = int(self.background[1:], 16)
            node.frame_color = int(self.background[1:], 16)
            self.view.insert_layer(self.view.end_layers(), node)
        height = round(width * area.height() / area.width())
        self.view.save_image_with_options(path, width, height, 0, 2, 0, area, False)
        return width, height


# Picture of the floorplan: routing, SRAMs, through bus and corridor
def draw_layout(args, die, cells, routing, bus_nets, bus_width, plan, spares):
    canvas = Canvas("#0b0e14", "#ffffff")
    canvas.layer("die", "#161b24", "#9aa4b8", width=2)
    canvas.layer("sram", "#2b3342", "#c8d0e0", width=2)
    for metal, colour in METALS:
        canvas.layer(metal, colour, hollow=False)
    canvas.layer("bus", "#ffe135")
    canvas.layer("spare", "#3dff8b", "#0b0e14")
    canvas.layer("corridor", "#2fd6ff", width=3, hollow=True, line_style=3)
    canvas.layer("band", "#5d6780", width=1, hollow=True, line_style=2)
    canvas.layer("label box", "#0b0e14", "#c8d0e0", width=1)

    left, bottom, right, top = die
    canvas.box("die", db.DBox(left, bottom, right, top))

    srams = {name: box for name, (master, box) in cells.items() if master.startswith("RM_")}
    for box in srams.values():
        canvas.box("sram", box)

    for metal, colour in METALS:
        for polygon in routing_shapes(routing, metal):
            canvas.polygon(metal, polygon)
        for polygon in routing_shapes(routing, metal, lambda net: net in bus_nets):
            canvas.polygon("bus", polygon.sized(0.6))

    # Spare clusters, each its cells' bounding box enlarged to show at this scale
    for cluster, names in sorted(spares.items()):
        boxes = [cells[name][1] for name in names if name in cells]
        if len(boxes) != len(names):
            raise SystemExit("picture: spare cluster %s: %d of its %d cells are not in the DEF"
                             % (cluster, len(names) - len(boxes), len(names)))
        outline = boxes[0]
        for box in boxes[1:]:
            outline = outline + box
        canvas.box("spare", outline.enlarged(5, 5))

    # Through-bus corridor
    corridor_left, corridor_right = plan["corridor"]
    canvas.box("corridor", db.DBox(corridor_left, bottom, corridor_right, top))

    # Band boundaries inside the core, each band named beside the die
    core_bottom, core_top = plan["core"][1::2]
    edges = {edge for _, low, high in plan["bands"] for edge in (low, high) if core_bottom < edge < core_top}
    for y in sorted(edges):
        canvas.box("band", db.DBox(right + 10, y, right + 200, y))
    height = 18.0
    for name, low, high in plan["bands"]:
        canvas.text(name + " band", right + 20, (low + high) / 2, height, anchor="left")

    for name, box in srams.items():
        canvas.label([SRAM_FUNCTIONS.get(name, "SRAM"), name], box.center().x, box.center().y, height)

    # Corridor and bus captions above and below the die
    middle = (corridor_left + corridor_right) / 2
    canvas.text("through-bus corridor, %.0f um" % (corridor_right - corridor_left), middle, top + 62, 22)
    canvas.text("shm_in, %d bits" % bus_width, middle, top + 30, 20)
    canvas.text("shm_out, %d bits" % bus_width, middle, bottom - 30, 20)

    # Legend
    rows = [[("sram", "SRAM macro"), ("bus", "through-bus nets"), ("corridor", "corridor"),
             ("band", "band boundary")],
            [("spare", "spare cell cluster, %d clusters" % len(spares))],
            [(metal, metal) for metal, colour in METALS]]
    y = bottom - 80
    for row in rows:
        x = left
        for layer, caption in row:
            canvas.box(layer, db.DBox(x, y - 12, x + 36, y + 12))
            x += 50 + canvas.text(caption, x + 50, y, 20, anchor="left") + 50
        y -= 50
    canvas.text("Recorder-MTE, routed layout, %.0f x %.0f um, power grid not shown"
                % (right - left, top - bottom), left, y - 20, 22, anchor="left")

    area = db.DBox(left - 40, y - 60, right + 270, top + 100)
    size = canvas.save(args.layout, area, args.width, args.threads)
    print("picture: %s, %d x %d px" % ((args.layout,) + size))
    size = canvas.save(args.small, area, args.small_width, args.threads)
    print("picture: %s, %d x %d px" % ((args.small,) + size))


# Clock gate marker, about 13 pixels across at the default width
def gate_marker(centre, size=8.0):
    points = [db.DPoint(centre.x - size, centre.y), db.DPoint(centre.x, centre.y + size),
              db.DPoint(centre.x + size, centre.y), db.DPoint(centre.x, centre.y - size)]
    return db.DPolygon(points)


# Picture of the placement by unit, with the clock tree
def draw_units(args, die, cells, unit_of, routing, domain, gated, gates):
    canvas = Canvas("#ffffff", "#000000")
    canvas.layer("die", "#f4f4f4", "#404040", width=2)
    canvas.layer("sram", "#d8d8d8", "#404040", width=2)
    for unit, prefixes, colour, shown in UNITS:
        canvas.layer(unit, colour)
    canvas.layer("clk_core gated", "#8c8c8c")
    canvas.layer("clk_ring gated", "#f08080")
    canvas.layer("clk_core", "#000000")
    canvas.layer("clk_ring", "#c00000")
    canvas.layer("clock cell", "#000000")
    canvas.layer("clock gate", "#ffffff", "#000000", width=2)
    canvas.layer("label box", "#ffffff", "#404040")

    left, bottom, right, top = die
    canvas.box("die", db.DBox(left, bottom, right, top))

    counts = {}
    for name, (master, box) in cells.items():
        unit = unit_of.get(name)
        if master.startswith("RM_"):
            canvas.box("sram", box)
        elif name in gates:
            canvas.polygon("clock gate", gate_marker(box.center()))
        elif unit == "clock tree":
            canvas.box("clock cell", box.enlarged(1.5, 1.5))
        elif unit:
            canvas.box(unit, box)
        if unit and name not in gates:
            counts[unit] = counts.get(unit, 0) + 1

    for metal, colour in METALS:
        for root in ("clk_core", "clk_ring"):
            for polygon in routing_shapes(routing, metal, lambda net: domain.get(net) == root and net not in gated):
                canvas.polygon(root, polygon.sized(0.3))
            for polygon in routing_shapes(routing, metal, lambda net: domain.get(net) == root and net in gated):
                canvas.polygon(root + " gated", polygon.sized(0.3))

    for name, (master, box) in cells.items():
        if master.startswith("RM_"):
            canvas.label([SRAM_FUNCTIONS.get(name, "SRAM")], box.center().x, box.center().y, 20)

    # Legend east of the die
    x = right + 40
    y = top - 20
    canvas.text("Cells by unit", x, y, 24, anchor="left")
    y -= 50
    for unit, prefixes, colour, shown in UNITS:
        canvas.box(unit, db.DBox(x, y - 12, x + 30, y + 12))
        canvas.text(unit, x + 42, y + 8, 19, anchor="left")
        canvas.text("%s, %d cells" % (shown, counts.get(unit, 0)),
                    x + 42, y - 20, 14, anchor="left")
        y -= 62
    y -= 20
    canvas.text("Clock tree", x, y, 24, anchor="left")
    y -= 50
    rows = []
    for root in ("clk_core", "clk_ring"):
        free = sum(1 for net in domain if domain[net] == root and net not in gated)
        behind_gates = sum(1 for net in gated if domain[net] == root)
        rows.append((root, root + " nets", "%d nets" % free))
        if behind_gates:
            rows.append((root + " gated", "gated %s nets" % root, "%d nets" % behind_gates))
    masters = ", ".join(sorted({cells[name][0] for name in gates}))
    rows.append(("clock cell", "clock buffers", "%d cells" % counts.get("clock tree", 0)))
    rows.append(("clock gate", "clock gates", "%s, %d cells" % (masters, len(gates))))
    for layer, caption, detail in rows:
        if layer == "clock gate":
            canvas.polygon(layer, gate_marker(db.DPoint(x + 15, y)))
        else:
            canvas.box(layer, db.DBox(x, y - 4, x + 30, y + 4))
        canvas.text(caption, x + 42, y + 8, 19, anchor="left")
        canvas.text(detail, x + 42, y - 20, 14, anchor="left")
        y -= 62
    y -= 20
    canvas.box("sram", db.DBox(x, y - 12, x + 30, y + 12))
    canvas.text("SRAM macro", x + 42, y, 19, anchor="left")

    canvas.text("Recorder-MTE, placed cells of the routed layout by unit, fill cells not shown",
                left, bottom - 40, 22, anchor="left")

    area = db.DBox(left - 30, bottom - 80, right + 560, top + 30)
    size = canvas.save(args.units, area, args.width, args.threads)
    print("picture: %s, %d x %d px" % ((args.units,) + size))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", default="flow/plans/base.plan", help="floorplan description")
    parser.add_argument("--spares", required=True, help="the flow's list of spare cells")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--small", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--small-width", type=int, default=420)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                 os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lef_files += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_c2_bm_bist.lef")))
    for path in (args.layout, args.small, args.units):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)

    try:
        description = Plan(args.plan)
        plan = {"corridor": description.numbers("corridor"), "core": description.numbers("core"),
                "bands": description.bands()}
    except PlanError as error:
        raise SystemExit("picture: %s" % error)

    start = time.time()
    die, cells, nets, clock_nets = read_def(args.def_file, read_lef_sizes(lef_files[1:]))
    gates = {name for name, (master, box) in cells.items() if GATE_CELL.match(master)}
    clock_cells, domain, gated = trace_clocks(cells, nets, clock_nets, gates)
    unit_of = assign_units(cells, nets, clock_nets, clock_cells)
    routing = read_routing(args.def_file, lef_files)
    print("read %d cells and %d nets in %.0f s" % (len(cells), len(nets), time.time() - start))

    bus_nets = set()
    for net, connections in nets.items():
        if net in clock_nets:
            continue
        for instance, pin in connections:
            if (instance == "PIN" and pin.startswith("shm_")) or (
                    instance.startswith("u_shm.") and pin in ("D", "Q")):
                bus_nets.add(net)
    bus_width = len({pin for connections in nets.values() for instance, pin in connections
                     if instance == "PIN" and pin.startswith("shm_in")})
    print("through bus: %d bits, %d nets" % (bus_width, len(bus_nets)))

    draw_layout(args, die, cells, routing, bus_nets, bus_width, plan, read_spares(args.spares))
    draw_units(args, die, cells, unit_of, routing, domain, gated, gates)
    print("pictures drawn in %.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
