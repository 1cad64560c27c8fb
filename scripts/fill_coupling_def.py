#!/usr/bin/env python3
"""Copies a routed DEF with the metal fill of its filled GDS drawn on the ground net."""

import argparse
import re
import sys

import klayout.db as db

FILL_DATATYPE = 22
METAL_LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}


class CouplingDefError(Exception):
    pass


def def_units(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if match is None:
        raise CouplingDefError("the DEF has no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def fill_rectangles(layout, top, fill_cells, layer, scale):
    index = layout.find_layer(METAL_LAYERS[layer], FILL_DATATYPE)
    if index is None:
        return [], 0
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(fill_cells)

    rectangles = []
    trimmed = 0
    while not shapes.at_end():
        shape = shapes.shape()
        if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
            raise CouplingDefError(f"a {layer} fill shape in {layout.cell(shapes.cell_index()).name} has no area")
        polygon = shape.polygon.transformed(shapes.trans())
        pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
        for piece in pieces:
            if not piece.is_box():
                raise CouplingDefError(f"a {layer} fill shape at {polygon.bbox()} is not Manhattan")
            box = piece.bbox()
            corners = [box.left * scale, box.bottom * scale, box.right * scale, box.top * scale]
            if any(abs(value - round(value)) > 1e-6 for value in corners):
                raise CouplingDefError(f"a {layer} fill shape at {box} is off the DEF's grid")
            left, bottom, right, top_edge = (int(round(value)) for value in corners)

            # The DEF reader drops a special-net RECT whose shorter side is
            # odd, so that side loses one unit (1 nm at 1000 units a micron)
            if right - left <= top_edge - bottom:
                if (right - left) % 2:
                    right -= 1
                    trimmed += 1
            elif (top_edge - bottom) % 2:
                top_edge -= 1
                trimmed += 1
            rectangles.append((left, bottom, right, top_edge))
        shapes.next()
    return sorted(rectangles), trimmed


def ground_net_end(lines, net):
    # The line that closes the ground net's statement in SPECIALNETS
    start = next((number for number, line in enumerate(lines) if re.match(r"^SPECIALNETS\s+\d+\s*;", line)), None)
    if start is None:
        raise CouplingDefError("the DEF has no SPECIALNETS")
    head = re.compile(r"^\s*-\s+" + re.escape(net) + r"\s")
    for number in range(start + 1, len(lines)):
        if lines[number].startswith("END SPECIALNETS"):
            break
        if head.match(lines[number]):
            if "USE GROUND" not in "".join(lines[number:number + 2]):
                raise CouplingDefError(f"the special net {net} is not USE GROUND")
            for end in range(number, len(lines)):
                if lines[end].rstrip().endswith(";"):
                    return end
    raise CouplingDefError(f"the DEF has no special net {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_in", required=True, help="the level's routed DEF, with no fill")
    parser.add_argument("--gds", required=True, help="the same level's filled GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", default="VSS", help="the ground special net")
    parser.add_argument("--layer", action="append", choices=list(METAL_LAYERS), metavar="LAYER",
                        help="a metal layer to copy (default: every metal layer)")
    args = parser.parse_args()
    layers = sorted(set(args.layer or METAL_LAYERS), key=list(METAL_LAYERS).index)

    with open(args.def_in) as source:
        text = source.read()
    units = def_units(text)
    lines = text.splitlines(keepends=True)
    end = ground_net_end(lines, args.net)

    # The level's own fill cells only: a block's fill belongs to its own DEF
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise CouplingDefError(f"{args.gds} has no cell {args.top}")
    fill_cells = sorted({instance.cell_index for instance in top.each_inst()
                         if instance.cell.name.startswith(f"{args.top}_FILL")})
    if not fill_cells:
        raise CouplingDefError(f"{args.top} has no cell {args.top}_FILL*")
    scale = layout.dbu * units

    wiring = []
    for layer in layers:
        rectangles, trimmed = fill_rectangles(layout, top, fill_cells, layer, scale)
        print(f"fill_coupling_def: {layer:9s} {len(rectangles):8d} rectangles, {trimmed} trimmed by one unit")
        wiring += [f"      + SHAPE FILLWIRE + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n"
                   for x1, y1, x2, y2 in rectangles]
    if not wiring:
        raise CouplingDefError(f"{args.gds} holds no metal fill in {args.top}_FILL*")

    closing = lines[end].rstrip()
    lines[end] = closing[:-1].rstrip() + "\n"
    wiring[-1] = wiring[-1].rstrip() + " ;\n"
    with open(args.out, "w") as out:
        out.writelines(lines[:end + 1] + wiring + lines[end + 1:])
    print(f"fill_coupling_def: wrote {len(wiring)} rectangles on {args.net} to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except CouplingDefError as error:
        print(f"fill_coupling_def: {error}")
        sys.exit(1)
