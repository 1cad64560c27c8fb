#!/usr/bin/env python3
"""Fill of one level's GDS, made to the fill rules of the kit's layout rules."""

import argparse
import fnmatch
import sys
import time

import klayout.db as db

OUTLINE = (189, 4)
PR_BOUNDARY = (189, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
DRAWN_DATATYPES = (0, 2)

ACTIV, GATPOLY, CONT, NSD, PSD, TRANS, SALBLOCK, NWELL, NBULAY, PWELL = 1, 5, 6, 7, 14, 26, 28, 31, 32, 46
BLOCK_DATATYPE = 21

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
LAYERS = {"Activ": ACTIV, "GatPoly": GATPOLY, **METALS, **TOP_METALS}

# Distances and sizes (um) from SG13G2 Layout Rules, sections 5.6, 5.9, 5.18,
# 5.23 and 5.26. Metal fill keeps MFil.c (0.42) to its own layer, top metal
# fill TM1Fil.c/TM2Fil.c (3.0).
METAL_SPACE = 0.42
METAL_TRANS_SPACE = 1.0
TOP_METAL_SPACE = 3.0
TOP_METAL_TRANS_SPACE = 4.9
ACTIV_SPACE = 0.42
ACTIV_GATE_SPACE = 1.1
ACTIV_WELL_SPACE = 1.0
ACTIV_PWELL_BLOCK_SPACE = 1.5
POLY_SPACE = 0.8
POLY_DEVICE_SPACE = 1.1
POLY_END_CAP = 0.18
GRID = 0.005

# The first pass tiles open areas at about 50% for the metals. Smaller
# tiles follow in what is left, each on the grid that suits its own free
# polygon, and last the gaps get shapes sized to them: the free region less
# its parts under the minimum width, cut by lines of the fill spacing into
# pieces no wider than the maximum.
METAL_TILES = [(3.6, 3.6), (5.0, 2.4), (2.4, 5.0), (5.0, 1.6), (1.6, 5.0)]
METAL_OPEN_STEP = 5.0
METAL_GAP = (1.0, 5.0)
TOP_METAL_TILES = [(10.0, 10.0), (10.0, 5.0), (5.0, 10.0)]
TOP_METAL_OPEN_STEP = 13.0
TOP_METAL_GAP = (5.0, 10.0)
# Activ squares with a GatPoly bar across each, the bar reaching GFil.j's end
# cap past the square; then Activ alone and GatPoly alone in the gaps.
ACTIV_TILE = (3.0, 3.0, 4.4, 4.4)
POLY_BAR_HEIGHT = 1.0
ACTIV_TILES = [(5.0, 2.0), (2.0, 5.0)]
ACTIV_GAP = (1.0, 5.0)
POLY_TILES = [(5.0, 1.0), (1.0, 5.0)]
POLY_GAP = (0.7, 5.0)


class FillError(Exception):
    pass


def um(layout, value):
    return int(round(value / layout.dbu))


def drawn(layout, top, layer, skip_cells, datatypes=DRAWN_DATATYPES):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_cells:
            shapes.unselect_cells(skip_cells)
        region += db.Region(shapes)
    return region.merged()


def instance_boxes(top, patterns):
    boxes = db.Region()
    for instance in top.each_inst():
        if any(fnmatch.fnmatchcase(instance.cell.name, pattern) for pattern in patterns):
            boxes.insert(instance.bbox())
    return boxes


def cell_outlines(layout, top, skip_cells):
    index = layout.find_layer(*OUTLINE)
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(skip_cells + [top.cell_index()])
    shapes.max_depth = 1
    return db.Region(shapes)


def parse_lanes(text, layout, outline):
    """LAYER:OFFSET:PITCH:WIDTH, horizontal bands centred OFFSET + k PITCH above the outline's bottom."""
    name, offset, pitch, width = text.split(":")
    if name not in TOP_METALS:
        raise FillError(f"lanes on {name}: only TopMetal1 and TopMetal2 take lanes")
    box = outline.bbox()
    bands = db.Region()
    centre = box.bottom + um(layout, float(offset))
    half = um(layout, float(width)) // 2
    while centre - half < box.top:
        bands.insert(db.Box(box.left, centre - half, box.right, centre + half))
        centre += um(layout, float(pitch))
    return name, bands


def placed_shapes(top, cells, layer_index):
    shapes = top.begin_shapes_rec(layer_index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in cells])
    return db.Region(shapes)


def fill_passes(layout, top, name, region, tiles, space, open_step, layer_index, neighbours):
    """Tiles of falling size, each pass in what the ones before left free."""
    cells = []
    gap = um(layout, space)
    for number, (width, height) in enumerate(tiles):
        if region.is_empty():
            break
        cell = layout.create_cell(f"{top.name}_FILL_{name}_{width:g}x{height:g}")
        box = db.Box(0, 0, um(layout, width), um(layout, height))
        cell.shapes(layer_index).insert(box)
        open_tiles = number == 0 and open_step is not None
        x_step = um(layout, open_step) if open_tiles else box.width() + gap
        y_step = um(layout, open_step) if open_tiles else box.height() + gap
        grid = um(layout, GRID)
        top.fill_region(region.sized(-grid), cell.cell_index(), box, db.Vector(x_step, 0), db.Vector(0, y_step),
                        None, None, db.Vector(0, 0), None)

        # Each free polygon's grid starts where it fits best, which is
        # seldom on the manufacturing grid: every tile array is moved down
        # and left onto it, inside the region's 5 nm of margin.
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                array = instance.cell_inst
                shift = array.trans.disp
                snapped = db.Vector(shift.x - shift.x % grid, shift.y - shift.y % grid)
                if snapped != shift:
                    array.trans = db.Trans(snapped)
                    instance.cell_inst = array

        # Two free polygons that touch at a corner get grids of their own,
        # so a tile of one can come too close to a tile of the other. Both
        # tiles of such a pair are taken out again.
        placed = placed_shapes(top, [cell], layer_index)
        faults = placed.space_check(gap).polygons() + placed.separation_check(neighbours, gap).polygons()
        if not faults.is_empty():
            too_close = {polygon.bbox() for polygon in placed.interacting(faults).each()}
            for instance in list(top.each_inst()):
                if instance.cell_index == cell.cell_index() and instance.is_regular_array():
                    instance.explode()
            for instance in list(top.each_inst()):
                if instance.cell_index == cell.cell_index() and instance.bbox() in too_close:
                    instance.delete()
            placed = placed_shapes(top, [cell], layer_index)
        if placed.space_check(gap).count() or placed.separation_check(neighbours, gap).count():
            raise FillError(f"{name} tiles of {width:g} x {height:g} um stay too close")
        neighbours = neighbours + placed
        region = region - placed.sized(gap)
        cells.append(cell)
    return cells, region, neighbours


def fill_gaps(layout, top, name, region, gap, space, layer_index, neighbours):
    min_width, max_width = gap
    half = um(layout, min_width) // 2
    distance = um(layout, space)
    opened = region.sized(-half).sized(half)
    box = opened.bbox()
    cuts = db.Region()
    pitch = um(layout, max_width) + distance
    for x in range(box.left + um(layout, max_width), box.right, pitch):
        cuts.insert(db.Box(x, box.bottom, x + distance, box.top))
    for y in range(box.bottom + um(layout, max_width), box.top, pitch):
        cuts.insert(db.Box(box.left, y, box.right, y + distance))
    pieces = (opened - cuts).sized(-half).sized(half)

    # Opening a free polygon can leave two pieces on either side of a short
    # neck closer than the fill spacing, or a step narrower than the minimum
    # width across its corner. Such spots are cut back by their bounding
    # boxes and the pieces opened again; a piece still at fault is dropped.
    def faults(shapes):
        pairs = list(shapes.space_check(distance).each()) + list(shapes.width_check(um(layout, min_width)).each()) \
            + list(shapes.separation_check(neighbours, distance).each())
        grid = um(layout, GRID)
        boxes = db.Region()
        for pair in pairs:
            box = pair.bbox()
            boxes.insert(db.Box(box.left - box.left % grid, box.bottom - box.bottom % grid,
                                box.right + (-box.right) % grid, box.top + (-box.top) % grid))
        return boxes

    for _ in range(4):
        bad = faults(pieces)
        if bad.is_empty():
            break
        pieces = (pieces - bad.sized(distance)).sized(-half).sized(half)
    pieces = pieces - pieces.interacting(faults(pieces))
    if not faults(pieces).is_empty():
        raise FillError(f"{name} gap fill keeps spacing or width faults")
    cell = layout.create_cell(f"{top.name}_FILL_{name}_gaps")
    cell.shapes(layer_index).insert(pieces)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return cell


def check_inside(fill, allowed, dbu):
    errors = 0
    grid = int(round(GRID / dbu))
    for name, shapes in fill.items():
        stray = shapes - allowed[name]
        if not stray.is_empty():
            box = stray.bbox()
            print(f"fill: {name} has {stray.count()} shapes outside its fill region, within "
                  f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})")
            errors += stray.count()
        off_grid = shapes.grid_check(grid, grid)
        if off_grid.count():
            print(f"fill: {name} has {off_grid.count()} vertices off the {GRID * 1000:g} nm grid")
            errors += off_grid.count()
    if errors:
        raise FillError(f"{errors} fill shapes or vertices lie outside the fill region or off the grid")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's routed, unfilled GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-out", action="append", default=[], metavar="CELL",
                        help="cells whose placements get no fill on any layer (glob)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="a hardened block with its own fill: merged in and kept free of this level's fill")
    parser.add_argument("--lanes", action="append", default=[], metavar="LAYER:OFFSET:PITCH:WIDTH",
                        help="bands kept free for a parent's straps")
    parser.add_argument("--inset", type=float, default=3.0, help="fill-free margin inside the outline (um)")
    parser.add_argument("--verify", metavar="GDS",
                        help="check the level's fill in this filled GDS against the fill regions, and fill nothing")
    args = parser.parse_args()

    start = time.monotonic()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise FillError(f"{args.gds} has no cell {args.top}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE and info.layer in LAYERS.values() \
                and not top.begin_shapes_rec(index).at_end():
            raise FillError(f"{args.gds} already holds fill on {info.layer}/{info.datatype}")

    # Blocks, with their own fill
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    block_names = []
    for entry in args.block:
        name, path = entry.split("=", 1)
        if layout.cell(name) is None:
            raise FillError(f"{args.gds} has no block {name}")
        layout.read(path, merge)
        for layer_name, layer in LAYERS.items():
            index = layout.find_layer(layer, FILL_DATATYPE)
            if index is None or layout.cell(name).begin_shapes_rec(index).at_end():
                raise FillError(f"block {name} holds no {layer_name} fill")
        block_names.append(name)
        print(f"fill: block {name} holds its own fill on every layer")

    outline_index = layout.find_layer(*OUTLINE)
    outline = db.Region(top.shapes(outline_index)).merged() if outline_index is not None else db.Region()
    if outline.is_empty():
        raise FillError(f"{args.top} has no outline on {OUTLINE[0]}/{OUTLINE[1]}")
    inside = outline.sized(-um(layout, args.inset))

    # Memories and blocks are read as their boxes, kept clear by each
    # layer's distance, which spares reading their insides flat.
    macros = instance_boxes(top, args.keep_out + block_names)
    skip = [cell.cell_index() for cell in layout.each_cell()
            if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.keep_out + block_names)]
    lanes = {}
    for text in args.lanes:
        name, bands = parse_lanes(text, layout, outline)
        lanes[name] = bands

    def shapes(layer, datatypes=DRAWN_DATATYPES):
        return drawn(layout, top, layer, skip, datatypes)

    trans = shapes(TRANS)
    allowed = {}
    for name, layer in METALS.items():
        blocked = shapes(layer).sized(um(layout, METAL_SPACE)) + trans.sized(um(layout, METAL_TRANS_SPACE)) \
            + macros.sized(um(layout, METAL_SPACE)) + shapes(layer, (NOFILL_DATATYPE,))
        allowed[name] = inside - blocked
    for name, layer in TOP_METALS.items():
        blocked = shapes(layer).sized(um(layout, TOP_METAL_SPACE)) \
            + trans.sized(um(layout, TOP_METAL_TRANS_SPACE)) + macros.sized(um(layout, TOP_METAL_SPACE)) \
            + shapes(layer, (NOFILL_DATATYPE,)) + lanes.get(name, db.Region())
        allowed[name] = inside - blocked

    # Front end: never over a cell, and clear of wells and devices
    cells = cell_outlines(layout, top, skip)
    wells = shapes(NWELL) + shapes(NBULAY)
    activ = shapes(ACTIV, (0,))
    allowed["Activ"] = inside - cells - macros.sized(um(layout, ACTIV_WELL_SPACE)) \
        - activ.sized(um(layout, ACTIV_SPACE)) \
        - (shapes(CONT) + shapes(GATPOLY, (0,))).sized(um(layout, ACTIV_GATE_SPACE)) \
        - (wells + trans).sized(um(layout, ACTIV_WELL_SPACE)) \
        - shapes(PWELL, (BLOCK_DATATYPE,)).sized(um(layout, ACTIV_PWELL_BLOCK_SPACE)) \
        - shapes(ACTIV, (NOFILL_DATATYPE,))
    poly_devices = activ + shapes(GATPOLY, (0,)) + shapes(CONT) + shapes(PSD) + shapes(NSD, (BLOCK_DATATYPE,)) \
        + shapes(SALBLOCK)
    allowed["GatPoly"] = inside - cells - macros.sized(um(layout, POLY_DEVICE_SPACE)) \
        - (poly_devices + wells + trans).sized(um(layout, POLY_DEVICE_SPACE)) \
        - shapes(GATPOLY, (NOFILL_DATATYPE,))
    print(f"fill: {args.top} outline {outline.area() * layout.dbu ** 2:.0f} um2, read in "
          f"{time.monotonic() - start:.0f} s")

    if args.verify:
        filled = db.Layout()
        filled.read(args.verify)
        filled_top = filled.cell(args.top)
        if filled_top is None:
            raise FillError(f"{args.verify} has no cell {args.top}")
        own = [cell for cell in filled.each_cell() if cell.name.startswith(f"{args.top}_FILL_")]
        fill = {}
        for name, layer in LAYERS.items():
            index = filled.find_layer(layer, FILL_DATATYPE)
            fill[name] = placed_shapes(filled_top, own, index) if index is not None else db.Region()
        check_inside(fill, allowed, layout.dbu)
        print(f"fill: every fill shape of {args.verify} lies in its fill region")
        return

    fill_layer = {name: layout.layer(layer, FILL_DATATYPE) for name, layer in LAYERS.items()}
    fill_cells = {name: [] for name in LAYERS}

    # Metals
    for name in METALS:
        cells, left_over, tiles = fill_passes(layout, top, name, allowed[name], METAL_TILES, METAL_SPACE,
                                              METAL_OPEN_STEP, fill_layer[name], db.Region())
        fill_cells[name] += cells + [fill_gaps(layout, top, name, left_over, METAL_GAP, METAL_SPACE,
                                               fill_layer[name], tiles)]
    for name in TOP_METALS:
        cells, left_over, tiles = fill_passes(layout, top, name, allowed[name], TOP_METAL_TILES, TOP_METAL_SPACE,
                                              TOP_METAL_OPEN_STEP, fill_layer[name], db.Region())
        fill_cells[name] += cells + [fill_gaps(layout, top, name, left_over, TOP_METAL_GAP, TOP_METAL_SPACE,
                                               fill_layer[name], tiles)]

    # Activ squares with GatPoly bars, where both layers may go
    width, height, x_step, y_step = ACTIV_TILE
    cap = um(layout, POLY_END_CAP)
    combo = layout.create_cell(f"{args.top}_FILL_Activ_GatPoly_{width:g}x{height:g}")
    combo.shapes(fill_layer["Activ"]).insert(db.Box(cap, 0, cap + um(layout, width), um(layout, height)))
    bar_bottom = (um(layout, height) - um(layout, POLY_BAR_HEIGHT)) // 2
    combo.shapes(fill_layer["GatPoly"]).insert(
        db.Box(0, bar_bottom, 2 * cap + um(layout, width), bar_bottom + um(layout, POLY_BAR_HEIGHT)))
    front = allowed["Activ"] & allowed["GatPoly"]
    top.fill_region(front, combo.cell_index(), db.Box(0, 0, 2 * cap + um(layout, width), um(layout, height)),
                    db.Vector(um(layout, x_step), 0), db.Vector(0, um(layout, y_step)), front.bbox().p1,
                    None, db.Vector(0, 0), None)
    fill_cells["Activ"].append(combo)
    fill_cells["GatPoly"].append(combo)

    def placed(name):
        return placed_shapes(top, fill_cells[name], fill_layer[name])

    combo_activ = placed("Activ")
    combo_poly = placed("GatPoly")
    activ_gaps = allowed["Activ"] - combo_activ.sized(um(layout, ACTIV_SPACE))
    cells, left_over, tiles = fill_passes(layout, top, "Activ", activ_gaps, ACTIV_TILES, ACTIV_SPACE, None,
                                          fill_layer["Activ"], combo_activ)
    fill_cells["Activ"] += cells + [fill_gaps(layout, top, "Activ", left_over, ACTIV_GAP, ACTIV_SPACE,
                                              fill_layer["Activ"], tiles)]
    poly_gaps = allowed["GatPoly"] - placed("Activ").sized(um(layout, POLY_DEVICE_SPACE)) \
        - combo_poly.sized(um(layout, POLY_SPACE))
    cells, left_over, tiles = fill_passes(layout, top, "GatPoly", poly_gaps, POLY_TILES, POLY_SPACE, None,
                                          fill_layer["GatPoly"], combo_poly)
    fill_cells["GatPoly"] += cells + [fill_gaps(layout, top, "GatPoly", left_over, POLY_GAP, POLY_SPACE,
                                                fill_layer["GatPoly"], tiles)]

    # Every fill shape inside its layer's region, and the figures
    check_inside({name: placed(name) for name in LAYERS}, allowed, layout.dbu)
    area = outline.area() * layout.dbu ** 2
    for name, layer in LAYERS.items():
        fill = placed(name)
        everything = drawn(layout, top, layer, [], (0, FILL_DATATYPE))
        density = everything.area() * layout.dbu ** 2 / area * 100
        print(f"fill: {name:9s} {fill.count():8d} shapes {fill.area() * layout.dbu ** 2:12.0f} um2, "
              f"density {density:5.1f}%")

    # The kit's density rules take the prBoundary as the chip's area, so the
    # outline is drawn there too: an L's notch then counts as outside.
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(outline)

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"fill: wrote {args.out} in {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except FillError as error:
        print(f"fill: {error}")
        sys.exit(1)
