#!/usr/bin/env python3
"""Copies a routed DEF with the metal fill of its filled GDS as a FILLS section."""

import argparse
import re
import sys

import klayout.db as db

FILL_DATATYPE = 22
METAL_LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}

# DEF 5.8 puts FILLS after PINS and BLOCKAGES, ahead of the nets
FOLLOWING_SECTIONS = re.compile(r"^(SPECIALNETS|NETS|SCANCHAINS|GROUPS|BEGINEXT|END DESIGN)\b")


class FillDefError(Exception):
    pass


def def_units(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if match is None:
        raise FillDefError("the DEF has no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def fill_cells(layout, top):
    # A fill cell holds shapes on the fill datatype alone. Cells, macros and
    # blocks are left out, as a block's own fill belongs to its own DEF.
    cells = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        layers = [layout.get_info(layer) for layer in layout.layer_indexes()
                  if not cell.begin_shapes_rec(layer).at_end()]
        if layers and all(info.datatype == FILL_DATATYPE for info in layers):
            cells.append(index)
    return cells


def fill_rectangles(layout, top, others, layer, scale):
    index = layout.find_layer(METAL_LAYERS[layer], FILL_DATATYPE)
    if index is None:
        return []
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(others)

    rectangles = []
    while not shapes.at_end():
        polygon = shapes.shape().polygon
        if polygon is None or not polygon.transformed(shapes.trans()).is_box():
            raise FillDefError(f"a {layer} fill shape in {layout.cell(shapes.cell_index()).name} is not a rectangle")
        box = polygon.transformed(shapes.trans()).bbox()
        corners = [box.left * scale, box.bottom * scale, box.right * scale, box.top * scale]
        if any(abs(value - round(value)) > 1e-6 for value in corners):
            raise FillDefError(f"a {layer} fill shape at {box} is off the DEF's grid")
        rectangles.append(tuple(int(round(value)) for value in corners))
        shapes.next()
    return sorted(rectangles)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_in", required=True, help="the level's routed DEF, with no fill")
    parser.add_argument("--gds", required=True, help="the same level's filled GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", action="append", choices=list(METAL_LAYERS), metavar="LAYER",
                        help="a metal layer to copy (default: every metal layer)")
    args = parser.parse_args()
    layers = sorted(set(args.layer or METAL_LAYERS), key=list(METAL_LAYERS).index)

    with open(args.def_in) as source:
        text = source.read()
    if re.search(r"^\s*FILLS\s+\d+\s*;", text, re.MULTILINE):
        raise FillDefError(f"{args.def_in} already has a FILLS section")
    units = def_units(text)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise FillDefError(f"{args.gds} has no cell {args.top}")
    scale = layout.dbu * units
    fill = set(fill_cells(layout, top))
    others = [cell for cell in top.each_child_cell() if cell not in fill]

    # The section, one rectangle a statement
    statements = []
    for layer in layers:
        rectangles = fill_rectangles(layout, top, others, layer, scale)
        print(f"fill_def: {layer:9s} {len(rectangles):8d} rectangles")
        statements += [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n"
                       for x1, y1, x2, y2 in rectangles]
    if not statements:
        raise FillDefError(f"{args.gds} holds no metal fill in {args.top}")
    section = [f"FILLS {len(statements)} ;\n", *statements, "END FILLS\n"]

    lines = text.splitlines(keepends=True)
    place = next((number for number, line in enumerate(lines) if FOLLOWING_SECTIONS.match(line)), None)
    if place is None:
        raise FillDefError(f"{args.def_in} has no nets and no END DESIGN")
    with open(args.out, "w") as out:
        out.writelines(lines[:place] + section + lines[place:])
    print(f"fill_def: wrote {len(statements)} fill rectangles to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except FillDefError as error:
        print(f"fill_def: {error}")
        sys.exit(1)
