#!/usr/bin/env python3
"""Small routed-looking layout for the fill script's tests, and its bad copies."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True)
parser.add_argument("--stray", help="copy of this filled GDS with one Metal2 fill square over a wire")
parser.add_argument("--off-grid", help="copy of this filled GDS with one Metal1 fill square off the 5 nm grid")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001


def box(cell, layer, datatype, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


if args.stray:
    layout.read(args.stray)
    top = layout.cell("fill_case")
    stray = layout.create_cell("fill_case_FILL_stray")
    box(stray, 10, 22, 20.0, 20.0, 22.0, 22.0)
    top.insert(db.CellInstArray(stray.cell_index(), db.Trans()))
    layout.write(args.out)
    raise SystemExit

if args.off_grid:
    layout.read(args.off_grid)
    top = layout.cell("fill_case")
    stray = layout.create_cell("fill_case_FILL_off_grid")
    box(stray, 8, 22, 100.002, 10.0, 102.002, 12.0)
    top.insert(db.CellInstArray(stray.cell_index(), db.Trans()))
    layout.write(args.out)
    raise SystemExit

# A 120 x 80 um block with rows of wells and active, two metal layers of
# wires, a top-metal strap and a memory-like macro in one corner
top = layout.create_cell("fill_case")
box(top, 189, 4, 0, 0, 120, 80)
macro = layout.create_cell("RM_case")
box(macro, 189, 4, 0, 0, 30, 25)
for layer in (8, 10, 30, 50, 67):
    box(macro, layer, 0, 1, 1, 29, 24)
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(85000, 50000))))

cell = layout.create_cell("case_cell")
box(cell, 189, 4, 0, 0, 4.8, 3.78)
box(cell, 31, 0, -0.2, 1.9, 5.0, 4.0)
box(cell, 1, 0, 0.5, 0.4, 4.3, 1.2)
box(cell, 1, 0, 0.5, 2.4, 4.3, 3.4)
box(cell, 5, 0, 2.3, 0.2, 2.5, 3.6)
box(cell, 6, 0, 1.0, 0.7, 1.16, 0.86)
box(cell, 8, 0, 0.8, 0.6, 1.3, 3.2)
for row in range(4):
    for column in range(6):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(5000 + column * 4800, 5000 + row * 3780))))

for y in range(5, 75, 3):
    box(top, 10, 0, 2, y, 80, y + 0.2)
for x in range(4, 80, 7):
    box(top, 30, 0, x, 2, x + 0.2, 75)
box(top, 134, 0, 0, 38, 120, 42)
box(top, 126, 0, 60, 0, 62.2, 80)
layout.write(args.out)
