#!/usr/bin/env python3
"""Cells added from synthesis to the routed layout, by class and stage, and where hold cells sit."""

import argparse
import collections
import re
import statistics
import sys

# Display stages: the flow's stage database, and which classes it covers
# when one database holds two steps (the clock tree and its repair).
STAGES = (
    ("floorplan", "2_floorplan", None),
    ("placement", "3_place", None),
    ("CTS", "4_cts", "clock"),
    ("post-CTS repair", "4_cts", "other"),
    ("global route", "5_1_grt", None),
    ("detailed route", "5_2_route", None),
    ("finish", "6_final", None),
)
CLASSES = (
    ("clock", "clock buffers and inverters"),
    ("hold", "hold delay cells"),
    ("repair", "setup, slew and capacitance buffers"),
    ("port", "port buffers"),
    ("restructured", "restructured logic"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
    ("lockup", "scan lockup latches"),
    ("spare", "spare cells"),
    ("synthesis", "logic from synthesis"),
    ("other", "other"),
)
APART = (("tap", "taps"), ("fill", "fill"), ("macro", "macros"))
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "fanout", "load_slew", "max_length", "buffer", "gain")


class ReportError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


def read_synthesis(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    cells = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master != "module":
            cells[bare(name)] = master
    if not cells:
        raise ReportError(f"{path}: no cell instance found")
    return cells


def read_cell_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    masters = {}
    cells = {}
    ended = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "master" and len(fields) == 4:
            masters[fields[1]] = (float(fields[2]), fields[3])
        elif fields[0] == "inst" and len(fields) == 3:
            cells[bare(fields[1])] = fields[2]
        elif fields[0] == "end" and len(fields) == 2:
            ended = int(fields[1])
        else:
            raise ReportError(f"{path}:{number}: unreadable line: {line[:80]}")
    if ended is None or ended != len(cells):
        raise ReportError(f"{path}: the list is cut short")
    return masters, cells


def classify(name, master, masters, synthesized):
    kind = masters[master][1]
    if kind == "BLOCK":
        return "macro"
    if name.startswith("FILLER") or master.startswith("sg13g2_fill") or kind.startswith("CORE_SPACER"):
        return "fill"
    if name.startswith("TAP") or kind == "CORE_WELLTAP":
        return "tap"
    # the tree builder names the buffers behind a spare clock gate after its net
    if name.startswith("spare_") or (name.startswith("clkbuf") and "_spare_" in name):
        return "spare"
    if name.startswith("ANTENNA") or "antenna" in master:
        return "antenna"
    if name.startswith("scan_lockup") and "dll" in master:
        return "lockup"
    if re.match(r"sg13g2_tie(hi|lo)$", master):
        return "tie"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("clkbuf", "clkload", "clk_ring_pad", "cts", "clock_skew_delay")):
        return "clock"
    if name.startswith(("input", "output")):
        return "port"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    if name.startswith(("remap", "clone")):
        return "restructured"
    if name in synthesized:
        return "synthesis"
    return "other"


def resize_cause(old, new):
    if old.startswith("sg13g2_dfrbp") and new.startswith("sg13g2_sdfrbp"):
        return "scan swap"
    if new.startswith("sg13g2_dlygate"):
        return "hold"
    return "sizing"


def growth(synthesis, stages):
    """Added and removed cells and resizes between neighbouring databases."""
    masters = stages[-1][1]
    for _, stage_masters, _ in stages:
        masters.update(stage_masters)
    for master in set(synthesis.values()):
        if master not in masters:
            raise ReportError(f"no area for the synthesized master {master}")
    added = collections.defaultdict(lambda: [0, 0.0])
    resized = collections.defaultdict(lambda: [0, 0.0])
    examples = collections.defaultdict(list)
    previous = synthesis
    for stage, _, cells in stages:
        for name, master in cells.items():
            old = previous.get(name)
            if old is None:
                kind = classify(name, master, masters, synthesis)
                added[stage, kind][0] += 1
                added[stage, kind][1] += masters[master][0]
                if kind == "other" and len(examples[stage]) < 5:
                    examples[stage].append(f"{name} ({master})")
            elif old != master:
                cause = resize_cause(old, master)
                resized[stage, cause][0] += 1
                resized[stage, cause][1] += masters[master][0] - masters[old][0]
        for name, master in previous.items():
            if name not in cells:
                kind = classify(name, master, masters, synthesis)
                added[stage, kind][0] -= 1
                added[stage, kind][1] -= masters[master][0]
        previous = cells
    return masters, added, resized, examples


def split_stage(label, stage, part, kind):
    if part is None:
        return True
    return (kind == "clock") == (part == "clock")


def table_text(header, rows, widths):
    def line(cells):
        return "  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths)))
    return [line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def growth_section(synthesis, stages, masters, added, resized, examples):
    def value(stage, part, kind, index):
        if not split_stage(None, stage, part, kind):
            return 0
        return added[stage, kind][index]

    labels = [label for label, _, _ in STAGES]
    widths = [36] + [10] * len(labels) + [10]
    lines = []
    for index, title, form in ((0, "Cells added, by class and stage (net of removals)", "{:,}"),
                               (1, "Cell area added, um2, by class and stage (net of removals)", "{:,.0f}")):
        rows = []
        totals = [0] * (len(labels) + 1)
        for kind, name in CLASSES + APART:
            cells = [value(stage, part, kind, index) for _, stage, part in STAGES]
            if not any(cells):
                continue
            row_total = sum(cells)
            rows.append([name] + [form.format(cell) if cell else "" for cell in cells] + [form.format(row_total)])
            if kind not in dict(APART):
                totals = [total + cell for total, cell in zip(totals, cells + [row_total])]
        rows.append(["all but taps, fill and macros"] + [form.format(total) for total in totals])
        lines += [title, ""] + table_text(["class"] + labels + ["total"], rows, widths) + [""]

    # Resizes
    rows = []
    for cause in ("scan swap", "sizing", "hold"):
        for index, form in ((0, "{:,}"), (1, "{:+,.0f}")):
            cells = [resized[stage, cause][index] if split_stage(None, stage, part, "other") else 0
                     for _, stage, part in STAGES]
            if not any(cells):
                continue
            unit = "cells" if index == 0 else "um2"
            rows.append([f"{cause}, {unit}"] + [form.format(cell) if cell else "" for cell in cells]
                        + [form.format(sum(cells))])
    lines += ["Cells resized in place, with their change of area", ""]
    lines += table_text(["cause"] + labels + ["total"], rows, widths) + [""]

    for stage, names in examples.items():
        lines.append(f"unclassified cells new in {stage}: {', '.join(names)}")
    return lines


def reconcile(synthesis, stages, masters, added, resized):
    """The table must account for every cell and every square micron."""
    def logic(cells):
        kinds = [classify(name, master, masters, synthesis) for name, master in cells.items()]
        count = sum(1 for kind in kinds if kind not in dict(APART))
        area = sum(masters[master][0] for (name, master), kind in zip(cells.items(), kinds)
                   if kind not in dict(APART))
        return count, area

    start_count, start_area = logic(synthesis)
    end_count, end_area = logic(stages[-1][2])
    table_count = sum(count for (stage, kind), (count, area) in added.items() if kind not in dict(APART))
    table_area = sum(area for (stage, kind), (count, area) in added.items() if kind not in dict(APART))
    resize_area = sum(area for (count, area) in resized.values())
    if start_count + table_count != end_count:
        raise ReportError(f"cell counts do not add up: {start_count} + {table_count} != {end_count}")
    if abs(start_area + table_area + resize_area - end_area) > 1.0:
        raise ReportError(f"cell areas do not add up: {start_area:.0f} + {table_area:.0f} + {resize_area:.0f} "
                          f"!= {end_area:.0f}")
    macros = sum(1 for master in stages[-1][2].values() if masters[master][1] == "BLOCK")
    spares = [master for name, master in stages[-1][2].items()
              if classify(name, master, masters, synthesis) == "spare"]
    spare_area = sum(masters[master][0] for master in spares)
    return [f"Synthesized standard cells: {start_count:,} ({start_area:,.0f} um2); routed, without taps, fill "
            f"and macros: {end_count:,} ({end_area:,.0f} um2); {macros} macros.",
            f"Without the {len(spares):,} spare cells ({spare_area:,.0f} um2): {end_count - len(spares):,} cells "
            f"({end_area - spare_area:,.0f} um2).",
            f"Growth: {end_count - start_count:,} cells ({end_count / start_count - 1:.1%}), "
            f"{end_area - start_area:,.0f} um2 ({end_area / start_area - 1:.1%}).", ""]


def read_hold(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    cells = {}
    paths = {}
    unchecked = set()
    if not lines or lines[-1].split("\t")[0] != "end":
        raise ReportError(f"{path}: the table is cut short")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) >= 4 and len(fields) % 2 == 0:
            cells[fields[1]] = (fields[2], fields[3], list(zip(fields[4::2], fields[5::2])))
        elif fields[0] == "path" and len(fields) == 9:
            pin, slack, start, launch, capture, library, delay, end = fields[1:]
            try:
                paths[pin] = dict(slack=float(slack), start=start, launch=float(launch), capture=float(capture),
                                  library=float(library), delay=float(delay), end=end)
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable path: {line[:100]}")
        elif fields[0] == "unchecked" and len(fields) == 2:
            unchecked.add(fields[1])
        elif fields[0] != "end":
            raise ReportError(f"{path}:{number}: unreadable line: {line[:80]}")
    if not cells:
        raise ReportError(f"{path}: no hold cell")
    return cells, paths, unchecked


def hold_class(source, ends):
    if any(kind == "sram" for kind, _ in ends):
        return "SRAM inputs"
    if source.startswith("port scan_in") or any(kind == "SCD" or pin.startswith("scan_out") for kind, pin in ends):
        return "scan path"
    return "other paths"


def other_kind(source, ends):
    kinds = {kind for kind, _ in ends}
    if "RESET_B" in kinds or source.startswith("port rst_"):
        return "reset"
    if "SCE" in kinds:
        return "scan enable"
    if "port" in kinds:
        return "output port"
    if source.startswith("port "):
        return "input port"
    if "D" in kinds:
        return "flop D"
    return "logic"


def hold_section(modes, masters, margins):
    cells = modes[0][1][0]
    for mode, (other_cells, _, _) in modes[1:]:
        if set(other_cells) != set(cells):
            raise ReportError(f"the hold cells of mode {mode} differ from those of {modes[0][0]}")
    worst = {}
    for mode, (_, paths, _) in modes:
        for pin, path in paths.items():
            if pin not in worst or path["slack"] < worst[pin]["slack"]:
                worst[pin] = dict(path, mode=mode)

    groups = collections.defaultdict(list)
    for name, (master, source, ends) in cells.items():
        groups[hold_class(source, ends)].append((name, master, source, ends))

    lines = [f"Hold cells by where they sit ({len(cells)} cells, fast corner, both modes)", ""]
    rows = []
    for group in ("SRAM inputs", "scan path", "other paths"):
        members = groups.get(group, [])
        area = sum(masters[master][0] for _, master, _, _ in members)
        types = collections.Counter(master.replace("sg13g2_", "") for _, master, _, _ in members)
        rows.append([group, len(members), f"{area:,.0f}", " ".join(f"{master} {count}" for master, count in
                                                                     sorted(types.items()))])
    lines += table_text(["where", "cells", "area um2", "cell types"], rows, [14, 6, 9, 0]) + [""]

    others = collections.Counter(other_kind(source, ends) for _, _, source, ends in groups.get("other paths", []))
    lines.append("other paths: " + ", ".join(f"{kind} {count}" for kind, count in others.most_common()))
    sram_pins = collections.Counter()
    for _, _, _, ends in groups.get("SRAM inputs", []):
        for kind, pin in ends:
            if kind == "sram":
                sram_pins[pin.split("/")[0]] += 1
    lines.append("SRAM inputs by macro: " + ", ".join(f"{name} {count}" for name, count in sorted(sram_pins.items())))
    lines.append("")

    lines += ["Worst hold path through each endpoint of these cells, ns. Skew is the capture clock's latency less "
              "the launch clock's (the mean for a port); bare slack leaves out the hold cells' delay. A cell is "
              "needed where the bare slack is below 0 (or below a repair margin), and clock arrival is its cause "
              "where equal clock arrivals would lift the bare slack to 0 (to that margin).", ""]
    rows = []
    for group in ("SRAM inputs", "scan path", "other paths"):
        pins = sorted({pin for _, _, _, ends in groups.get(group, []) for kind, pin in ends
                       if kind != "port" and pin in worst})
        if not pins:
            continue
        paths = [worst[pin] for pin in pins]
        skews = [path["capture"] - path["launch"] for path in paths]
        without = [path["slack"] - path["delay"] for path in paths]
        counts = []
        for floor in [0.0] + margins:
            needed = sum(1 for bare_slack in without if bare_slack < floor)
            by_clock = sum(1 for skew, bare_slack in zip(skews, without) if bare_slack < floor <= bare_slack + skew)
            counts += [f"{needed}", f"{by_clock}"]
        rows.append([group, len(pins), f"{statistics.mean(skews):+.3f}", f"{max(skews):+.3f}",
                     f"{statistics.mean(path['library'] for path in paths):+.3f}",
                     f"{statistics.mean(path['delay'] for path in paths):.3f}",
                     f"{statistics.mean(without):+.3f}", f"{min(path['slack'] for path in paths):.3f}"] + counts)
    lines += table_text(["where", "ends", "skew", "max skew", "lib hold", "hold cells", "bare slack", "slack",
                         "below 0", "by clock"] + [word for margin in margins for word in (f"below {margin}", "by clock")],
                        rows, [14, 5, 7, 8, 8, 10, 10, 7] + [9, 8] * (len(margins) + 1)) + [""]

    unchecked = set.intersection(*(modes_unchecked for _, (_, _, modes_unchecked) in modes))
    if unchecked:
        lines.append(f"endpoints with no hold check in any mode: {len(unchecked)} "
                     f"({', '.join(sorted(unchecked)[:4])})")
    rows = []
    for group in ("SRAM inputs", "scan path"):
        pins = {pin for _, _, _, ends in groups.get(group, []) for kind, pin in ends if pin in worst}
        ranked = sorted((worst[pin]["capture"] - worst[pin]["launch"], pin) for pin in pins)
        for skew, pin in ranked[-5:][::-1]:
            path = worst[pin]
            rows.append([group, f"{path['start']} -> {pin}", f"{skew:+.3f}", f"{path['delay']:.3f}",
                         f"{path['slack']:.3f}", path["mode"]])
    lines += ["Largest skews behind hold cells, ns", ""]
    lines += table_text(["where", "launch -> endpoint", "skew", "hold cells", "slack", "mode"], rows,
                        [11, 100, 7, 10, 7, 5])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="DATABASE=LIST")
    parser.add_argument("--hold", action="append", required=True, metavar="MODE=TABLE")
    parser.add_argument("--margin", type=float, action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        synthesis = read_synthesis(arguments.synth)
        stages = []
        for item in arguments.stage:
            name, _, path = item.partition("=")
            stage_masters, cells = read_cell_list(path)
            stages.append((name, stage_masters, cells))
        needed = {stage for _, stage, _ in STAGES}
        if [name for name, _, _ in stages] != sorted(needed):
            raise ReportError(f"the stages must be {', '.join(sorted(needed))} in that order")
        masters, added, resized, examples = growth(synthesis, stages)
        sections = [reconcile(synthesis, stages, masters, added, resized),
                    growth_section(synthesis, stages, masters, added, resized, examples)]
        modes = []
        for item in arguments.hold:
            mode, _, path = item.partition("=")
            modes.append((mode, read_hold(path)))
        sections.append(hold_section(modes, masters, arguments.margin))
    except ReportError as error:
        print(f"cell growth: FAIL {error}", file=sys.stderr)
        return 1
    text = "\n".join("\n".join(section) for section in sections) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
