#!/usr/bin/env python3
# Pictures of an ECO: its nets and spare cells over the routed layout

import argparse
import glob
import json
import os
import time

import klayout.db as db

from picture import Canvas, METALS, SRAM_FUNCTIONS, read_def, read_lef_sizes, read_routing, routing_shapes

# The layout's metals, darkened so that the ECO stands out
DIM = {"Metal1": "#1b2944", "Metal2": "#3a1d24", "Metal3": "#1c3322", "Metal4": "#3a3120", "Metal5": "#2f2340"}
NEW_NET = "#ffe135"
BASE_NET = "#2fd6ff"
USED_SPARE = "#ff4fd8"
FREE_SPARE = "#8a93a6"


def draw(args, area, path, width, die, cells, routing, eco_nets, base_nets, used, spares, title):
    canvas = Canvas("#0b0e14", "#ffffff")
    canvas.layer("die", "#161b24", "#9aa4b8", width=2)
    canvas.layer("sram", "#2b3342", "#c8d0e0", width=2)
    for metal, colour in METALS:
        canvas.layer(metal, DIM[metal])
    styles = [("free spare", FREE_SPARE, FREE_SPARE), ("base net", BASE_NET, BASE_NET), ("new net", NEW_NET, NEW_NET),
              ("used spare", USED_SPARE, "#ffffff")]
    for name, fill, frame in styles:
        canvas.layer(name, fill, frame)

    # The legend covers whatever runs past the picture's lower edge, and its
    # swatches lie on layers of their own above it.
    canvas.layer("legend", "#0b0e14")
    for name, fill, frame in styles:
        canvas.layer("swatch " + name, fill, frame)
    canvas.layer("label box", "#0b0e14", "#c8d0e0", width=1)

    left, bottom, right, top = die
    canvas.box("die", db.DBox(left, bottom, right, top))
    srams = {name: box for name, (master, box) in cells.items() if master.startswith("RM_")}
    for box in srams.values():
        canvas.box("sram", box)
    for metal, colour in METALS:
        for polygon in routing_shapes(routing, metal, lambda net: net not in eco_nets and net not in base_nets):
            canvas.polygon(metal, polygon)
    grow = 0.6 * area.width() / width
    for metal, colour in METALS:
        for polygon in routing_shapes(routing, metal, lambda net: net in base_nets):
            canvas.polygon("base net", polygon.sized(grow))
        for polygon in routing_shapes(routing, metal, lambda net: net in eco_nets):
            canvas.polygon("new net", polygon.sized(grow))
    for name in spares:
        if name not in used and name in cells:
            canvas.box("free spare", cells[name][1])
    for name in used:
        canvas.box("used spare", cells[name][1].enlarged(2 * grow, 2 * grow))
    height = 0.012 * area.width()
    for name, box in srams.items():
        if area.overlaps(box):
            canvas.label([SRAM_FUNCTIONS.get(name, "SRAM")], box.center().x, box.center().y, height)

    # Legend under the picture, two entries a row
    entries = [("new net", "new net (%d)" % len(eco_nets)),
               ("base net", "net of the base with new pins (%d)" % len(base_nets)),
               ("used spare", "spare in use (%d)" % len(used)),
               ("free spare", "free spare (%d)" % (len(spares) - len(used)))]
    y = area.bottom - 2.5 * height
    canvas.box("legend", db.DBox(area.left - height, y - 6 * height, area.right + height, area.bottom))
    for row in (entries[:2], entries[2:]):
        x = area.left
        for layer, caption in row:
            canvas.box("swatch " + layer, db.DBox(x, y - height / 2, x + 2 * height, y + height / 2))
            x += 3 * height + canvas.text(caption, x + 3 * height, y, height, anchor="left") + 3 * height
        y -= 2 * height
    canvas.text(title, area.left, y - 0.5 * height, 1.1 * height, anchor="left")
    frame = db.DBox(area.left - height, y - 2 * height, area.right + height, area.top + height)
    size = canvas.save(path, frame, width, args.threads)
    print("picture: %s, %d x %d px" % ((path,) + size))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--assignment", required=True, help="JSON of scripts/eco_assign.py")
    parser.add_argument("--nets", required=True, help="net table of flow/eco_apply.tcl")
    parser.add_argument("--spares", default="spare_")
    parser.add_argument("--layout", required=True, help="picture of the whole die")
    parser.add_argument("--detail", required=True, help="picture of the ECO's surroundings")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                 os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lef_files += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_c2_bm_bist.lef")))
    for path in (args.layout, args.detail):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)

    start = time.time()
    with open(args.assignment) as handle:
        assignment = json.load(handle)
    eco_nets, base_nets = set(), set()
    with open(args.nets) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, kind = line.split("\t")[:2]
                (eco_nets if kind == "new" else base_nets).add(name.replace("\\", ""))
    die, cells, nets, clock_nets = read_def(args.def_file, read_lef_sizes(lef_files[1:]))
    routing = read_routing(args.def_file, lef_files)
    used = [entry["spare"] for entry in assignment["spares"]]
    spares = [name for name, (master, box) in cells.items()
              if name.startswith(args.spares) and master not in ("sg13g2_tiehi", "sg13g2_tielo")]
    print("read %d cells and %d nets in %.0f s" % (len(cells), len(nets), time.time() - start))

    left, bottom, right, top = die
    draw(args, db.DBox(left, bottom, right, top), args.layout, args.width, die, cells, routing, eco_nets, base_nets,
         used, spares, "Recorder-MTE, ECO nets and spares over the routed layout, %.0f x %.0f um" %
         (right - left, top - bottom))

    # The spares in use and every pin of the new nets, with a margin
    points = [cells[name][1].center() for name in used]
    for name in eco_nets:
        points += [cells[instance][1].center() for instance, pin in nets.get(name, []) if instance in cells]
    box = db.DBox()
    for point in points:
        box += point
    box = box.enlarged(40, 40) & db.DBox(left, bottom, right, top)
    draw(args, box, args.detail, args.width, die, cells, routing, eco_nets, base_nets, used, spares,
         "Recorder-MTE, ECO nets and spares, %.0f x %.0f um around the change" % (box.width(), box.height()))
    print("pictures drawn in %.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
