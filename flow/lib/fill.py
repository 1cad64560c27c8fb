#!/usr/bin/env python3
"""Active, GatPoly and metal fill of one level's GDS, made by the kit's own fill script."""

import argparse
import fnmatch
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

OUTLINE_LAYER = (189, 4)
PR_BOUNDARY = (189, 0)
EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

# Layers that the kit's script fills, by the name of its rule set
FILL_LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}


class FillError(Exception):
    pass


def instance_boxes(top, patterns):
    boxes = db.Region()
    for instance in top.each_inst():
        if any(fnmatch.fnmatchcase(instance.cell.name, pattern) for pattern in patterns):
            boxes.insert(instance.bbox())
    return boxes


def block_fill_layers(layout, block):
    layers = []
    for name, layer in FILL_LAYERS.items():
        index = layout.find_layer(layer, FILL_DATATYPE)
        if index is not None and not block.begin_shapes_rec(index).at_end():
            layers.append(name)
    if not layers:
        raise FillError(f"block {block.name} holds no fill")
    return layers


def read_outline(layout, top):
    outline = db.Region(top.shapes(layout.layer(*OUTLINE_LAYER)))
    if outline.is_empty():
        raise FillError(f"{top.name} has no outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    return outline.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's routed, unfilled GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True, help="folder for the scratch copies")
    parser.add_argument("--keep-out", action="append", default=[], metavar="CELL",
                        help="cells whose placements get no fill on any layer (glob)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="a hardened block, replaced by its filled GDS and kept free of this level's fill")
    parser.add_argument("--leave", action="append", default=[], choices=list(FILL_LAYERS), metavar="LAYER",
                        help="a layer that this level leaves to its parent to fill")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="default: $PDK_ROOT")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--inset", type=float, default=3.0, help="fill-free margin inside the outline (um)")
    args = parser.parse_args()

    if not args.pdk_root:
        raise FillError("no kit: give --pdk-root or set PDK_ROOT")
    kit = Path(args.pdk_root) / "ihp-sg13g2"
    fill_script = kit / "libs.tech/klayout/tech/scripts/filler.py"
    if not fill_script.is_file():
        raise FillError(f"the kit's fill script {fill_script} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise FillError(f"{args.gds} has no cell {args.top}")

    # Blocks, with their own fill
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    blocks = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        if layout.cell(name) is None:
            raise FillError(f"{args.gds} has no block {name}")
        layout.read(path, merge)
        blocks[name] = block_fill_layers(layout, layout.cell(name))
        print(f"fill: block {name} holds its own fill on " + ", ".join(blocks[name]))
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) == EDGE_SEAL and not top.begin_shapes_rec(layer_index).at_end():
            raise FillError("the layout already holds EdgeSeal shapes, which the kit's script reads as its frame")

    # Fill region of each layer: the outline less a margin and the memories.
    # A block is kept free only on the layers that it fills itself.
    outline = read_outline(layout, top)
    inside = outline.sized(-int(round(args.inset / layout.dbu)))
    keep_out = {name: instance_boxes(top, args.keep_out) for name in FILL_LAYERS}
    for block, layers in blocks.items():
        for name in layers:
            keep_out[name] += instance_boxes(top, [block])
    for name in args.leave:
        keep_out[name] = inside.dup()
    allowed = {name: inside - keep_out[name] for name in FILL_LAYERS}
    print(f"fill: {args.top} outline {outline.area() * layout.dbu ** 2:.0f} um2, inside the margin "
          f"{inside.area() * layout.dbu ** 2:.0f} um2, fill region of Metal1 {allowed['Metal1'].area() * layout.dbu ** 2:.0f} um2")

    # The kit's script fills only the holes of an EdgeSeal shape, as inside a
    # seal ring. A frame whose hole is the outline less the margin is drawn
    # in a scratch cell of the scratch copy, with the kit's own nofill markers
    # over the memories and blocks, and the cell is deleted after the fill.
    frame_cell = layout.create_cell(f"{args.top}_FILL_FRAME")
    frame = db.Region(outline.bbox().enlarged(db.Point(10000, 10000))) - inside
    frame_cell.shapes(layout.layer(*EDGE_SEAL)).insert(frame)
    for name, layer in FILL_LAYERS.items():
        frame_cell.shapes(layout.layer(layer, NOFILL_DATATYPE)).insert(keep_out[name])
    top.insert(db.CellInstArray(frame_cell.cell_index(), db.Trans()))
    scratch_cells = [frame_cell.name]

    cells_before = {cell.name for cell in layout.each_cell()}
    scratch_in = work / f"{args.top}_scratch.gds"
    scratch_out = work / f"{args.top}_scratch_filled.gds"
    for path in (scratch_in, scratch_out):
        path.unlink(missing_ok=True)
    layout.write(str(scratch_in))

    # The kit's script, run where the kit installs it
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit / "libs.tech/klayout"))
    command = [args.klayout, "-n", "sg13g2", "-zz", "-r", str(fill_script),
               "-rd", f"output_file={scratch_out}", str(scratch_in)]
    print("fill: " + " ".join(command))
    start = time.monotonic()
    result = subprocess.run(command, env=environment, check=False)
    print(f"fill: the kit's script took {time.monotonic() - start:.0f} s")
    if result.returncode != 0 or not scratch_out.is_file():
        raise FillError(f"the kit's fill script failed (exit {result.returncode})")

    filled = db.Layout()
    filled.read(str(scratch_out))
    top = filled.cell(args.top)
    for name in scratch_cells:
        filled.delete_cell(filled.cell(name).cell_index())

    # Fill cells take the level's name, so that a parent's or the chip's
    # fill, which the same script names alike, never replaces them.
    fill_cells = [cell for cell in filled.each_cell() if cell.name not in cells_before]
    if not fill_cells:
        raise FillError("the kit's script placed no fill")
    for cell in fill_cells:
        if cell.parent_cells() != 1 or next(cell.each_parent_cell()) != top.cell_index():
            raise FillError(f"fill cell {cell.name} is placed outside {args.top}")
        cell.name = f"{args.top}_{cell.name.replace('$', '_')}"

    # Every fill shape inside the region, and a figure for each layer
    fill_indexes = {cell.cell_index() for cell in fill_cells}
    errors = 0
    for name, layer in FILL_LAYERS.items():
        index = filled.find_layer(layer, FILL_DATATYPE)
        own_fill = db.Region()
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells(list(fill_indexes))
            own_fill = db.Region(shapes)
        stray = own_fill - allowed[name]
        print(f"fill: {name:9s} {own_fill.count():8d} shapes {own_fill.area() * filled.dbu ** 2:12.0f} um2"
              + (f", {stray.count()} outside the fill region" if not stray.is_empty() else ""))
        errors += stray.count()
    if errors:
        raise FillError(f"{errors} fill shapes lie outside the fill region")

    # The kit's density rules measure against the prBoundary drawing, so the
    # outline is drawn there too: an L's notch then counts as outside.
    top.shapes(filled.layer(*PR_BOUNDARY)).insert(outline)

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    filled.write(args.out, save)
    for path in (scratch_in, scratch_out):
        path.unlink()
    print(f"fill: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except FillError as error:
        print(f"fill: {error}")
        sys.exit(1)
