#!/usr/bin/env python3
"""Small L-shaped die with known densities for the window density script's tests."""

import argparse

import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True)
parser.add_argument("--outline", choices=("prboundary", "own", "none"), default="prboundary",
                    help="prBoundary 189/0 and outline 189/4, the top cell's outline 189/4 alone, or neither")
parser.add_argument("--drop", choices=sorted(LAYERS), help="leave this layer empty")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("density_case")


def box(cell, layer, datatype, x1, y1, x2, y2, properties=0):
    if layer == LAYERS.get(args.drop):
        return
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2), properties)


# A 210 x 150 um die with its upper right corner cut away above 100 um and
# right of 120 um, 27,000 um2
die = db.DPolygon([db.DPoint(0, 0), db.DPoint(210, 0), db.DPoint(210, 100), db.DPoint(120, 100),
                   db.DPoint(120, 150), db.DPoint(0, 150)])
if args.outline == "prboundary":
    top.shapes(layout.layer(189, 0)).insert(die)
if args.outline in ("prboundary", "own"):
    top.shapes(layout.layer(189, 4)).insert(die)

# A placed cell's own outline, which never counts as the die
cell = layout.create_cell("case_cell")
box(cell, 189, 4, 0, 0, 4.8, 3.78)
box(cell, 1, 0, 0.5, 0.5, 1.5, 1.5)
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(100000, 120000))))

# Metal1: 1 um stripes at a 2 um pitch over the whole die, 50% everywhere
for x in range(0, 210, 2):
    box(top, 8, 0, x, 0, x + 1, 150 if x < 120 else 100)

# Metal2: drawn and fill overlapping by 800 um2, less a 100 um2 slit, 2,300 um2
box(top, 10, 0, 0, 0, 40, 40)
box(top, 10, 22, 20, 0, 60, 40)
box(top, 10, 24, 0, 0, 10, 10)

# Metal3: the same 10,000 um2 twice, once with a net name, as the router's
# GDS carries them
vdd = layout.properties_id({1: "VDD"})
box(top, 30, 0, 0, 0, 100, 100)
box(top, 30, 0, 0, 0, 100, 100, vdd)

# Metal4: 100 um2 inside the die and 100 um2 in the cut-away corner
box(top, 50, 0, 0, 0, 10, 10)
box(top, 50, 0, 150, 120, 160, 130)

box(top, 1, 0, 0, 0, 30, 30)
box(top, 1, 22, 30, 0, 60, 30)
box(top, 5, 0, 0, 0, 10, 10)
box(top, 67, 22, 0, 0, 20, 20)
box(top, 126, 0, 0, 0, 54, 50)
box(top, 134, 0, 0, 0, 27, 100)
layout.write(args.out)
