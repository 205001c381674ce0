#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

# kit layer numbers: well, fin, gate, active, V0, M1, M2, V1, M3, V2, outline
WELL, FIN, GATE, ACTIVE, V0, M1, M2, V1, M3, V2, OUTLINE = \
    (1, 0), (2, 0), (7, 0), (11, 0), (18, 0), (19, 0), (20, 0), (21, 0), (30, 0), (25, 0), (235, 0)

parser = argparse.ArgumentParser(description="Small GDS pairs for the mask comparison, one change each.")
parser.add_argument("folder", type=Path)
arguments = parser.parse_args()


def build(change=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = {key: layout.layer(*key) for key in (WELL, FIN, GATE, ACTIVE, V0, M1, M2, V1, M3, V2, OUTLINE)}

    def box(cell, key, left, bottom, right, top):
        cell.shapes(layer[key]).insert(db.DBox(left, bottom, right, top))

    gate_width = 0.036 if change == "base" else 0.020
    nand = layout.create_cell("NAND2xp5_ASAP7_75t_L")
    box(nand, WELL, 0, 0.135, 0.324, 0.270)
    for row in range(4):
        box(nand, FIN, 0, 0.030 + row * 0.054, 0.324, 0.038 + row * 0.054)
    for column in range(3):
        box(nand, GATE, 0.071 + column * 0.054, 0.020, 0.071 + column * 0.054 + gate_width, 0.250)
    box(nand, ACTIVE, 0.040, 0.030, 0.284, 0.100)
    box(nand, ACTIVE, 0.040, 0.170, 0.284, 0.240)
    box(nand, V0, 0.150, 0.120, 0.174, 0.144)
    box(nand, M1, 0.140, 0.040, 0.184, 0.230)

    via = layout.create_cell("VIA_VIA12")
    box(via, M1, -0.018, -0.012, 0.018, 0.012)
    box(via, V1, -0.009, -0.009, 0.009, 0.009)
    box(via, M2, -0.018, -0.012, 0.018, 0.012)
    via2 = layout.create_cell("VIA_VIA23")
    box(via2, M2, -0.018, -0.012, 0.018, 0.012)
    box(via2, V2, -0.009, -0.009, 0.009, 0.009)
    box(via2, M3, -0.012, -0.018, 0.012, 0.018)

    def place(parent, cell, x, y, rotation=0, mirror=False):
        parent.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(rotation, mirror, x, y)))

    # a hardened block, placed twice like the slices
    block = layout.create_cell("demo_block")
    for column in range(4):
        x = 0.324 * column + (0.054 if change == "moved" and column == 2 else 0)
        place(block, nand, x, 0)
    box(block, M2, 0.150, 0.100, 1.150, 0.124)
    for column in range(4):
        place(block, via, 0.162 + 0.324 * column, 0.112)
    box(block, OUTLINE, 0, 0, 1.296, 0.270)

    top = layout.create_cell("demo")
    for column in range(6):
        if change == "flipped" and column == 3:
            place(top, nand, 0.324 * column, 0.810, 0, True)
        else:
            place(top, nand, 0.324 * column, 0.540)
    place(top, block, 0, 0)
    place(top, block, 1.512, 0)
    box(top, M2, 0.150, 0.640, 1.800, 0.664)
    for column in range(5):
        place(top, via, 0.162 + 0.324 * column, 0.652)
    box(top, M3, 1.788, 0.100, 1.812, 0.700)
    place(top, via2, 1.800, 0.652)
    if change == "metal":
        box(top, M1, 1.782, 0.560, 1.818, 0.760)
        box(top, M2, 0.150, 0.400, 1.000, 0.424)
        place(top, via, 0.500, 0.412)
        place(top, via2, 0.900, 0.412)
        box(top, M3, 0.888, 0.300, 0.912, 0.424)
    box(top, OUTLINE, 0, 0, 2.808, 0.810)
    return layout


arguments.folder.mkdir(parents=True, exist_ok=True)
for name, change in (("release", None), ("metal", "metal"), ("moved", "moved"), ("flipped", "flipped"), ("base", "base")):
    build(change).write(str(arguments.folder / f"{name}.gds"))
print(f"mask cases: release, metal, moved, flipped and base in {arguments.folder}")
