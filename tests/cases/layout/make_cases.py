#!/usr/bin/env python3
"""Writes the small layouts on which scripts/check_layout.py must fail."""

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "scripts"))
import check_layout  # noqa: E402

DBU = 1000
SITE = (0.48, 3.78)
FLOP = "sg13g2_sdfrbpq_1"
LATCH = "sg13g2_dllrq_1"


def dbu(value):
    return int(round(value * DBU))


class Layout:
    def __init__(self, die):
        self.die = die
        self.components = []
        self.pins = []
        self.nets = {}

    def component(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"- {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")

    def pin(self, name, direction, x, y, layer="Metal2"):
        self.pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"  + PORT + LAYER {layer} ( -100 -100 ) ( 100 100 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append(f"( {instance} {pin} )")

    def write(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mte ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(self.die[0])} {dbu(self.die[1])} ) ;",
                 f"COMPONENTS {len(self.components)} ;", *self.components, "END COMPONENTS",
                 f"PINS {len(self.pins)} ;", *self.pins, "END PINS",
                 f"NETS {len(self.nets)} ;"]
        lines += [f"- {net} {' '.join(terms)} + USE SIGNAL ;" for net, terms in self.nets.items()]
        lines += ["END NETS", "END DESIGN", ""]
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines))


def snap(value, origin, step):
    return origin + int((value - origin) / step + 1e-6) * step


# Outline 10% narrower in each side, macros placed by the band rules of flow/macros.tcl

def narrow_outline(folder):
    macros = {}
    for lef in check_layout.kit_lefs():
        check_layout.read_lef(lef, macros)
    left, bottom = 10.08, 11.34
    width = int(0.9 * 1386.24 / SITE[0]) * SITE[0]
    height = int(0.9 * 1942.92 / SITE[1]) * SITE[1]
    right, top = left + width, bottom + height
    layout = Layout((right + 10.08, top + 11.34))

    def place(name, master, x, y, orient):
        layout.component(name, master, snap(x, left, SITE[0]), snap(y, bottom, SITE[1]), orient, "FIXED")

    def size(master):
        return macros[master]["size"]

    w, h = size(check_layout.SRAM_1P_64)
    place("u_meas.u_state.u_macro", check_layout.SRAM_1P_64, right - w, top - h, "N")
    sample_top = top - 150.0
    w, h = size(check_layout.SRAM_1P_512)
    place("u_smp.u_ram.u_macro", check_layout.SRAM_1P_512, left, sample_top - h, "N")
    w, h = size(check_layout.SRAM_1P_256)
    place("u_nrs.u_store.u_macro", check_layout.SRAM_1P_256, right - w, sample_top - h, "N")
    w, h = size(check_layout.SRAM_2P_256)
    y = sample_top - 290.0
    for pair in range(2):
        y -= h
        place(f"u_fft.g_bank\\[{2 * pair}\\].u_bank.u_sram.u_macro", check_layout.SRAM_2P_256, right - w, y, "N")
        y -= 150.0 + h
        place(f"u_fft.g_bank\\[{2 * pair + 1}\\].u_bank.u_sram.u_macro", check_layout.SRAM_2P_256, right - w, y, "FS")
        y -= 40.0
    place("u_meas.u_chan.u_macro", check_layout.SRAM_1P_512, left, bottom, "FS")
    layout.write(folder / "mte.def")

    config = (HERE.parents[2] / "flow" / "config.mk").read_text().splitlines()
    config = [f"export DIE_AREA = 0 0 {layout.die[0]:.2f} {layout.die[1]:.2f}" if line.startswith("export DIE_AREA")
              else f"export CORE_AREA = {left:.2f} {bottom:.2f} {right:.2f} {top:.2f}"
              if line.startswith("export CORE_AREA") else line
              for line in config]
    (folder / "config.mk").write_text("\n".join(config) + "\n")


# Scan chains: clk_core flops, a stretch of clk_ring flops, and one synchronizer into clk_core

def chains(folder, lengths, wrong_stitch):
    layout = Layout((400.0, 400.0))
    layout.pin("clk_core", "INPUT", 0.0, 200.0)
    layout.pin("clk_ring", "INPUT", 400.0, 200.0)
    layout.pin("scan_en", "INPUT", 150.0, 0.0)
    for port in ("clk_core", "clk_ring", "scan_en"):
        layout.connect(port, "PIN", port)
    for index in range(4):
        layout.pin(f"scan_in[{index}]", "INPUT", 160.0 + 10 * index, 0.0)
        layout.pin(f"scan_out[{index}]", "OUTPUT", 240.0 + 10 * index, 0.0)

    def cell(name, master, clock_pin, clock, x, y):
        layout.component(name, master, x, y)
        layout.connect(clock, name, clock_pin)
        if master == FLOP:
            layout.connect("scan_en", name, "SCE")
        return name

    # Chain 0 holds six of its flops in the ring stretch and the synchronizer.
    stitched = []
    for index, length in enumerate(lengths):
        core_count = length - 6 if index == 0 else length
        stitched.append([cell(f"core_{index}_{position}", FLOP, "CLK", "clk_core", 20.0 + 12 * position,
                              40.0 + 60 * index) for position in range(core_count)])
    ring = [cell(f"ring_{position}", FLOP, "CLK", "clk_ring", 340.0, 40.0 + 8 * position) for position in range(4)]
    enter = cell("scan_lockup_0", LATCH, "GATE_N", "clk_core", 320.0, 40.0)
    leave = cell("scan_lockup_1", LATCH, "GATE_N", "clk_ring", 320.0, 80.0)
    first = cell("u_rring_core.u_config_req_sync.stage1$_DFF_PN0_", FLOP, "CLK", "clk_core", 300.0, 60.0)
    second = cell("u_rring_core.u_config_req_sync.q$_DFF_PN0_", FLOP, "CLK", "clk_core", 300.0, 80.0)
    core = stitched[0]
    if wrong_stitch:
        # The chain leaves clk_core right after the first stage, so the lockup latch hangs on its output.
        stitched[0] = core[:4] + [first, enter] + ring + [leave, second] + core[4:]
    else:
        stitched[0] = core[:3] + [first, second, core[3], enter] + ring + [leave] + core[4:]

    for index, order in enumerate(stitched):
        net = f"scan_in[{index}]"
        layout.connect(net, "PIN", net)
        for item in order:
            layout.connect(net, item, "D" if item.startswith("scan_lockup") else "SCD")
            net = f"{item}_q"
            layout.connect(net, item, "Q")
        layout.connect(net, "PIN", f"scan_out[{index}]")

    # the synchronizer's own path
    layout.connect(f"{ring[-1]}_q", first, "D")
    layout.connect(f"{first}_q", second, "D")
    layout.write(folder / "mte.def")


# Read flops of one SRAM: one beside its DOUT pin, one far away and one behind a buffer

def far_read_flop(folder):
    macros = {}
    for lef in check_layout.kit_lefs():
        check_layout.read_lef(lef, macros)
    master = macros[check_layout.SRAM_1P_512]
    layout = Layout((600.0, 600.0))
    macro = "u_smp.u_ram.u_macro"
    left, bottom = 10.08, 300.51
    layout.component(macro, check_layout.SRAM_1P_512, left, bottom, "N", "FIXED")
    below = bottom - 20.0 - SITE[1]

    def pin_x(index):
        box = master["pins"][f"A_DOUT[{index}]"]["boxes"][0]
        return left + (box[0] + box[2]) / 2

    places = {0: (pin_x(0), below), 1: (pin_x(1) + 300.0, below - 150.0), 2: (pin_x(2), below)}
    for index, (x, y) in places.items():
        flop = f"u_smp.u_ram.rdata[{index}]$_DFF_P_"
        layout.component(flop, FLOP, snap(x, 0.0, SITE[0]), snap(y, 0.0, SITE[1]))
        net = f"u_smp.u_ram.dout[{index}]"
        layout.connect(net, macro, f"A_DOUT[{index}]")
        if index == 2:
            layout.component("load_slew1", "sg13g2_buf_2", snap(x, 0.0, SITE[0]), snap(y - SITE[1], 0.0, SITE[1]))
            layout.connect(net, "load_slew1", "A")
            net = "net_load_slew1"
            layout.connect(net, "load_slew1", "X")
        layout.connect(net, flop, "D")
    layout.write(folder / "mte.def")


def main():
    narrow_outline(HERE / "narrow_outline")
    chains(HERE / "lockup_after_first_stage", [20, 20, 20, 20], wrong_stitch=True)
    chains(HERE / "unbalanced_chains", [20, 20, 20, 22], wrong_stitch=False)
    far_read_flop(HERE / "far_read_flop")


if __name__ == "__main__":
    main()
