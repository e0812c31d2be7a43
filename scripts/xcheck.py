#!/usr/bin/env python3
"""Four-state reset check of mte: no control output unknown after each reset."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/xcheck/xcheck_tb.sv"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]


def file_list(kind, design, netlist, sources):
    files = [KIT / "sg13g2_sram/verilog" / name for name in SRAM_MODELS]
    files += [KIT / "sg13g2_stdcell/verilog" / name for name in CELL_MODELS]
    if kind == "netlist":
        files.append(Path(netlist))
    elif sources:
        files += [Path(name) for name in sources]
    else:
        files += [ROOT / name for name in json.loads(Path(design).read_text())["files"]]
    files.append(BENCH)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise FileNotFoundError("missing: " + ", ".join(missing))
    return ["+define+FUNCTIONAL"] + [str(path) for path in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="script that runs the simulator on a file list")
    parser.add_argument("--kind", choices=["rtl", "netlist"], default="rtl")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--netlist")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of the design's list")
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    label = f"xcheck {args.kind}"

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    listing = work / f"{args.kind}.f"
    log = work / f"{args.kind}.log"
    try:
        if args.kind == "netlist" and not args.netlist:
            raise FileNotFoundError("no netlist given")
        listing.write_text("\n".join(file_list(args.kind, args.design, args.netlist, args.rtl)) + "\n")
        result = subprocess.run([args.simulate, args.kind, str(listing), str(log)], timeout=args.timeout)
        text = log.read_text()
    except (OSError, ValueError, KeyError) as error:
        print(f"{label}: FAIL: {error}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"{label}: FAIL: the simulation ran past {args.timeout} s, see {log}")
        return 1

    lines = text.splitlines()
    reports = [line.strip() for line in lines if "unknown" in line or "XCHECK" in line]
    for line in reports[:12]:
        print(f"{label}: {line}")
    if len(reports) > 12:
        print(f"{label}: ... {len(reports) - 12} more lines in {log}")
    passed = (result.returncode == 0 and any("XCHECK PASS" in line for line in lines)
              and not any("XCHECK FAIL" in line for line in lines))
    if not passed:
        print(f"{label}: FAIL (exit {result.returncode}), see {log}")
        for line in lines[-10:]:
            print(f"  {line}")
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
