#!/usr/bin/env python3
"""Bad and good copies of a layout for the GDS layer check: one instance of a cell moved in the
top cell, or one rectangle added on a layer."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def point(text):
    x, y = (float(value) for value in text.split(","))
    return x, y


def move(layout, top, args):
    """Move the instance of the cell nearest the top cell's centre."""
    centre = top.dbbox().center()
    placed = [instance for instance in top.each_inst() if instance.cell.name == args.cell]
    if not placed:
        raise ValueError(f"{args.top} places no {args.cell}")
    instance = min(placed, key=lambda item: item.dbbox().center().distance(centre))
    before = instance.dcplx_trans
    dx, dy = args.by
    instance.transform(db.DCplxTrans(dx, dy))
    return f"moved {args.cell} from {before} to {instance.dcplx_trans}"


def add(layout, top, args):
    layer_number, datatype = (int(value) for value in args.layer.split("/"))
    (x1, y1), (x2, y2) = args.lower_left, args.upper_right
    box = db.DBox(x1, y1, x2, y2)
    index = layout.layer(layer_number, datatype)

    # A rectangle that existing shapes cover would change nothing.
    covered = db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
    if (db.Region(box.to_itype(layout.dbu)) - covered).is_empty():
        raise ValueError(f"{args.layer} already covers {box}")
    top.shapes(index).insert(box)
    return f"added {box} on {args.layer}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    moving = commands.add_parser("move")
    moving.add_argument("--cell", required=True)
    moving.add_argument("--by", type=point, required=True, help="dx,dy in um")
    adding = commands.add_parser("add")
    adding.add_argument("--layer", required=True, help="layer/datatype")
    adding.add_argument("--lower-left", type=point, required=True, help="x,y in um")
    adding.add_argument("--upper-right", type=point, required=True, help="x,y in um")
    args = parser.parse_args()

    if args.out.resolve() == args.gds.resolve():
        print(f"edit copy: {args.out} would overwrite its input")
        return 1
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
        top = layout.cell(args.top)
        if top is None:
            raise ValueError(f"{args.gds} holds no cell {args.top}")
        done = move(layout, top, args) if args.command == "move" else add(layout, top, args)
    except (RuntimeError, ValueError) as error:
        print(f"edit copy: {error}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"edit copy: {done}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
