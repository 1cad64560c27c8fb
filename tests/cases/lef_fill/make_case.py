#!/usr/bin/env python3
"""Small filled block and its abstract as the abstract writer gives it, for the LEF fill tests."""

import argparse
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--lane-fill", action="store_true", help="one TopMetal2 fill square inside a strap lane")
args = parser.parse_args()

# A 120 x 80 um block: Metal3 pins on the west and east edges, a TopMetal1
# supply strap, and fill squares on every filled layer. With lanes
# TopMetal2:10.0:37.8:12.0 the TopMetal2 fill sits between the lanes.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lef_fill_case")
fill = layout.create_cell("lef_fill_case_FILL")
top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))


def box(cell, layer, datatype, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


box(top, 189, 4, 0, 0, 120, 80)
box(top, 30, 0, 0, 30.1, 40, 30.3)
box(top, 30, 0, 80, 30.1, 120, 30.3)
box(top, 126, 0, 60, 1, 62.2, 79)
box(fill, 8, 22, 5, 5, 8.6, 8.6)
box(fill, 8, 22, 100, 60, 103.6, 63.6)
box(fill, 10, 22, 10, 10, 13.6, 13.6)
box(fill, 30, 22, 2, 31, 5.6, 34.6)
box(fill, 126, 22, 70, 10, 80, 20)
box(fill, 126, 22, 20, 60, 30, 70)
box(fill, 134, 22, 3, 20, 13, 30)
box(fill, 134, 22, 20, 20, 30, 30)
box(fill, 134, 22, 3, 57, 13, 67)
box(fill, 1, 22, 40, 5, 43, 8)
box(fill, 5, 22, 39.82, 6, 43.18, 7)
if args.lane_fill:
    box(fill, 134, 22, 3, 44, 13, 50)
layout.write(args.gds)

pin = """  PIN {name}
    DIRECTION {direction} ;
    USE {use} ;
    PORT
      LAYER {layer} ;
        RECT  {rect} ;
    END
  END {name}
"""
obstructions = "".join(f"    LAYER {layer} ;\n     RECT  0 0 120 80 ;\n"
                       for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"))
Path(args.lef).write_text(
    'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nUNITS\n    DATABASE MICRONS 1000 ;\nEND UNITS\n\n'
    "MACRO lef_fill_case\n  FOREIGN lef_fill_case 0 0 ;\n  CLASS BLOCK ;\n  SIZE 120 BY 80 ;\n"
    + pin.format(name="data_in", direction="INPUT", use="SIGNAL", layer="Metal3", rect="0 30.1 0.72 30.3")
    + pin.format(name="data_out", direction="OUTPUT", use="SIGNAL", layer="Metal3", rect="119.28 30.1 120 30.3")
    + pin.format(name="VDD", direction="INOUT", use="POWER", layer="TopMetal1", rect="60 1 62.2 79")
    + "  OBS\n" + obstructions + "  END\nEND lef_fill_case\nEND LIBRARY\n")
