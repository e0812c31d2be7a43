#!/usr/bin/env python3
"""Compares the port timing of the timing models with that of the routed block."""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import liberty_values  # noqa: E402

# The model may be pessimistic by 1% of the block's figure and optimistic by
# nothing beyond the 0.5 ps that the Liberty writer's rounding and the table
# lookups leave. The model's delay arcs carry no derate, and a top that
# derates them as cells (1.09 late) counts the wire inside them at 1.09
# where the block counted 1.05, so its late clock-to-output comes out a
# little longer than the block's. That excess is 4% of the wire's share of
# the arc, under 1% of the arc while wires take under a quarter of it.
OPTIMISTIC_NS = 0.0005
PESSIMISTIC_SHARE = 0.01
FLOOR_NS = 0.0005

GROUPS = ["dsp_report_ready", "rf_*", "dsp_*", "ring_*", "shm_in_*", "shm_out_*",
          "scan_en", "scan_in*", "scan_out*", "rst_*", "test_mode"]
# The model states recovery and removal as setup and hold arcs.
CHECKS = {"recovery": "setup", "removal": "hold"}
CLOCKS = ["clk_core", "clk_ring"]


def read_rows(path):
    """{(port, check, clock): (value, path end)}, the worst row of each check."""
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["port", "check", "clock", "value_ns", "slack_ns", "path_end"]:
            raise ValueError(f"{path}: unexpected header {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            try:
                value = float(row["value_ns"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: unreadable line") from None
            check = CHECKS.get(row["check"], row["check"])
            key = (row["port"], check, row["clock"])
            if key not in rows or later(check, value, rows[key][0]):
                rows[key] = (value, row["path_end"])
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def later(check, value, other):
    """Whether value is the worse of the two for this check."""
    return value < other if check == "clock to output min" else value > other


def optimism(check, block, model):
    """How much better the model makes the port look than the block is, in ns."""
    return model - block if check == "clock to output min" else block - model


def group_of(port, check):
    bare = port.split("[")[0]
    name = next((pattern for pattern in GROUPS if fnmatch.fnmatchcase(bare, pattern)), "other")
    direction = "out" if check.startswith("clock to output") else "in"
    return name if name in ("dsp_report_ready", "shm_in_*", "shm_out_*") else f"{name} {direction}"


def compare(mode, corner, block, model, failures):
    """Table rows of one mode and corner; failing ports go to failures."""
    groups = {}
    for key in sorted(set(block) | set(model)):
        port, check, clock = key
        if key not in block or key not in model:
            side = "block" if key in block else "model"
            failures.append(f"{mode} {corner} {port} {check} on {clock}: only the {side} has it")
            continue
        block_value, model_value = block[key][0], model[key][0]
        excess = optimism(check, block_value, model_value)
        allowed = max(FLOOR_NS, PESSIMISTIC_SHARE * abs(block_value))
        if excess > OPTIMISTIC_NS or -excess > allowed:
            kind = "optimistic" if excess > 0 else "pessimistic"
            failures.append(f"{mode} {corner} {port} {check} on {clock}: block {block_value:.4f} ns, "
                            f"model {model_value:.4f} ns, {abs(excess) * 1000:.1f} ps {kind}")
        entry = groups.setdefault((group_of(port, check), check, clock), {
            "ports": 0, "block": block_value, "model": model_value, "optimistic": excess,
            "pessimistic": -excess, "failed": 0})
        entry["ports"] += 1
        if later(check, block_value, entry["block"]):
            entry["block"] = block_value
        if later(check, model_value, entry["model"]):
            entry["model"] = model_value
        entry["optimistic"] = max(entry["optimistic"], excess)
        entry["pessimistic"] = max(entry["pessimistic"], -excess)
        entry["failed"] += excess > OPTIMISTIC_NS or -excess > allowed
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "BLOCK_TSV", "MODEL_TSV", "LIBERTY"),
                        help="port timing of the block and of the model in its wrapper, and the model")
    args = parser.parse_args()

    print(f"Limits: optimistic {OPTIMISTIC_NS * 1000:.1f} ps, pessimistic {PESSIMISTIC_SHARE:.0%} "
          f"of the block's figure or {FLOOR_NS * 1000:.1f} ps")
    print("Times at the pin against the clock's edge at its pin: setup and hold as the model's "
          "arcs state them, clock to output at its latest and earliest\n")
    header = (f"{'mode':6s} {'corner':6s} {'ports':18s} {'check':20s} {'clock':9s} {'n':>4s} "
              f"{'block ns':>9s} {'model ns':>9s} {'optim ps':>9s} {'pessim ps':>9s}  verdict")
    print(header)
    print("-" * len(header))
    failures = []
    count = 0
    insertion = []
    for mode, corner, block_path, model_path, liberty in args.run:
        try:
            block = read_rows(block_path)
            model = read_rows(model_path)
        except (OSError, ValueError) as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        groups = compare(mode, corner, block, model, failures)
        for (group, check, clock), entry in sorted(groups.items()):
            count += entry["ports"]
            print(f"{mode:6s} {corner:6s} {group:18s} {check:20s} {clock:9s} {entry['ports']:4d} "
                  f"{entry['block']:9.4f} {entry['model']:9.4f} {max(entry['optimistic'], 0.0) * 1000 + 0.0:9.1f} "
                  f"{max(entry['pessimistic'], 0.0) * 1000 + 0.0:9.1f}  {'FAIL' if entry['failed'] else 'PASS'}")
        for clock in CLOCKS:
            try:
                early = liberty_values(liberty, clock, "min_clock_tree_path")
                late = liberty_values(liberty, clock, "max_clock_tree_path")
            except OSError as error:
                failures.append(f"{mode} {corner}: {error}")
                break
            if not early or not late:
                failures.append(f"{mode} {corner}: {liberty} has no clock tree path for {clock}")
                continue
            insertion.append(f"{mode:6s} {corner:6s} {clock:9s} {min(early):6.3f} to {max(late):6.3f} ns")

    print("\nClock insertion delay in the models at zero transition, before the top's derates:")
    for line in insertion:
        print(f"  {line}")
    print()
    for line in failures:
        print(f"FAIL  {line}")
    if failures:
        print(f"FAIL  timing model: {len(failures)} failures")
        return 1
    print(f"PASS  timing model: {count} port checks in {len(args.run)} runs within the limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
