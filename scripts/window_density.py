#!/usr/bin/env python3
"""Global and 800 um window density of each layer that the kit's density rules count, from a filled GDS."""

import argparse
import csv
import multiprocessing
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

CHECK = "window density"

# Datatypes added and taken away for each layer, as the kit's density deck
# counts them (drawn 0, mask 20, filler 22, slit 24)
LAYERS = [
    ("Activ", 1, (0, 20, 22), ()),
    ("GatPoly", 5, (0, 22), ()),
    ("Metal1", 8, (0, 22), (24,)),
    ("Metal2", 10, (0, 22), (24,)),
    ("Metal3", 30, (0, 22), (24,)),
    ("Metal4", 50, (0, 22), (24,)),
    ("Metal5", 67, (0, 22), (24,)),
    ("TopMetal1", 126, (0, 22), (24,)),
    ("TopMetal2", 134, (0, 22), (24,)),
]

PR_BOUNDARY = (189, 0)
OUTLINE = (189, 4)


class CheckError(Exception):
    pass


def window_grid(bbox, window, step):
    """Windows as the kit's deck places them: a grid from the lower left, then a row and a column
    moved back so that they end on the top and right edges. Every unit is a database unit."""
    width, height = bbox.width(), bbox.height()
    if width < window or height < window:
        return []
    count_x = 1 + (width - window) // step
    count_y = 1 + (height - window) // step
    origins = [(column * step, row * step) for row in range(count_y) for column in range(count_x)]

    # edge row and column
    top_y = height - window
    right_x = width - window
    need_top = height > window + (count_y - 1) * step
    need_right = width > window + (count_x - 1) * step
    if need_top:
        origins += [(column * step, top_y) for column in range(max(2, count_x))]
    if need_right:
        origins += [(right_x, row * step) for row in range(max(2, count_y))]
    if (need_top and width > window) or (need_right and height > window):
        origins += [(right_x, top_y), (right_x, top_y + step)]

    # The deck keeps only windows inside the bounding box, which drops the
    # extra ones of its edge strips
    boxes = []
    for x, y in origins:
        box = db.Box(bbox.left + x, bbox.bottom + y, bbox.left + x + window, bbox.bottom + y + window)
        if bbox.contains(box.p1) and bbox.contains(box.p2) and box not in boxes:
            boxes.append(box)
    return boxes


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def read_outline(layout, top):
    """The chip area: every prBoundary under the top cell, merged, or else the top cell's own outline."""
    index = layout.find_layer(*PR_BOUNDARY)
    if index is not None:
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            return region.merged(), f"prBoundary {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]}, {plural(region.count(), 'shape')}"
    index = layout.find_layer(*OUTLINE)
    if index is not None:
        region = db.Region(top.shapes(index))
        if not region.is_empty():
            return region.merged(), (f"no prBoundary {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]}, so the top cell's own "
                                     f"outline {OUTLINE[0]}/{OUTLINE[1]}, {plural(region.count(), 'shape')}")
    raise CheckError(f"{top.name} has no prBoundary {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]} "
                     f"and no outline {OUTLINE[0]}/{OUTLINE[1]} of its own")


# The layout, outline and windows are read once before the workers start,
# and each worker inherits them by fork
SHARED = {}


def layer_region(layout, top, number, datatypes):
    # A region made straight from the iterator leaves out the shapes' net
    # properties. Shapes that carry different properties are never merged,
    # so overlapping wires of two nets would otherwise be counted twice.
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region


def measure(entry):
    """Areas of one layer in database units: all of it, inside the outline, and per window."""
    name, number, added, removed = entry
    layout, top, outline, windows = SHARED["layout"], SHARED["top"], SHARED["outline"], SHARED["windows"]
    drawn = layer_region(layout, top, number, added)
    shapes = drawn.count()
    material = drawn.merged()
    if removed:
        slits = layer_region(layout, top, number, removed)
        if not slits.is_empty():
            material -= slits
    inside = material & outline
    window_areas = [(material.area(box), inside.area(box)) for box in windows]
    return name, shapes, material.area(), inside.area(), window_areas


def microns(value, dbu):
    return f"{value * dbu:.3f}".rstrip("0").rstrip(".")


def corners(box, dbu):
    return [microns(value, dbu) for value in (box.left, box.bottom, box.right, box.top)]


def box_text(box, dbu):
    left, bottom, right, top = corners(box, dbu)
    return f"({left}, {bottom})-({right}, {top})"


def summarize(result, windows, window_inside, outline_area, dbu):
    name, shapes, area, inside_area, window_areas = result
    row = {
        "layer": name,
        "shapes": shapes,
        "global": 100.0 * area / outline_area,
        "area": area * dbu * dbu,
        "outside": (area - inside_area) * dbu * dbu,
    }
    inside = []
    whole = []
    for box, open_area, (material, material_inside) in zip(windows, window_inside, window_areas):
        whole.append((100.0 * material / box.area(), box))
        if open_area > 0:
            inside.append((100.0 * material_inside / open_area, box))
    # the first window in the deck's order wins a tie
    row["lowest inside"] = min(inside, key=lambda item: item[0]) if inside else None
    row["highest inside"] = max(inside, key=lambda item: item[0]) if inside else None
    row["lowest whole"] = min(whole, key=lambda item: item[0]) if whole else None
    row["windows"] = [(box, open_area, material, material_inside)
                      for box, open_area, (material, material_inside) in zip(windows, window_inside, window_areas)]
    return row


def print_table(rows, dbu):
    header = ["Layer", "Global %", "Lowest inside %", "Window", "Highest inside %", "Window",
              "Lowest whole %", "Window"]
    table = [header]
    for row in rows:
        line = [row["layer"], f"{row['global']:.3f}"]
        for key in ("lowest inside", "highest inside", "lowest whole"):
            if row[key] is None:
                line += ["-", "-"]
            else:
                line += [f"{row[key][0]:.3f}", box_text(row[key][1], dbu)]
        table.append(line)
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


def window_field(item, dbu):
    if item is None:
        return "", ""
    return f"{item[0]:.4f}", " ".join(corners(item[1], dbu))


def write_csv(path, rows, outline_area, dbu):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["layer", "global_percent", "layer_area_um2", "outside_outline_um2", "outline_area_um2",
                         "windows", "lowest_inside_percent", "lowest_inside_window_um",
                         "highest_inside_percent", "highest_inside_window_um",
                         "lowest_whole_percent", "lowest_whole_window_um"])
        for row in rows:
            writer.writerow([row["layer"], f"{row['global']:.4f}", f"{row['area']:.3f}", f"{row['outside']:.3f}",
                             f"{outline_area * dbu * dbu:.3f}", len(row["windows"]),
                             *window_field(row["lowest inside"], dbu), *window_field(row["highest inside"], dbu),
                             *window_field(row["lowest whole"], dbu)])


def write_window_csv(path, rows, dbu):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["layer", "x1_um", "y1_um", "x2_um", "y2_um", "inside_area_um2", "layer_area_inside_um2",
                         "inside_percent", "layer_area_um2", "whole_percent"])
        for row in rows:
            for box, open_area, material, material_inside in row["windows"]:
                inside = f"{100.0 * material_inside / open_area:.4f}" if open_area > 0 else ""
                writer.writerow([row["layer"], *corners(box, dbu),
                                 f"{open_area * dbu * dbu:.3f}", f"{material_inside * dbu * dbu:.3f}", inside,
                                 f"{material * dbu * dbu:.3f}", f"{100.0 * material / box.area():.4f}"])


def run(args):
    start = time.monotonic()
    if not args.gds.is_file():
        raise CheckError(f"no GDS {args.gds}")
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        raise CheckError(f"{args.gds} not read: {error}") from error
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.gds} holds no cell {args.top}")
    dbu = layout.dbu
    read_time = time.monotonic() - start

    # outline and windows
    outline, source = read_outline(layout, top)
    outline_area = outline.area()
    bbox = outline.bbox()
    window = round(args.window / dbu)
    step = round(args.step / dbu)
    windows = window_grid(bbox, window, step)
    window_inside = [outline.area(box) for box in windows]
    print(f"{CHECK}: {args.top} of {args.gds}")
    print(f"{CHECK}: chip area from {source}: {outline_area * dbu * dbu:.3f} um2, "
          f"bounding box {box_text(bbox, dbu)}")
    if windows:
        print(f"{CHECK}: {len(windows)} windows of {args.window:g} um at {args.step:g} um steps, "
              f"{sum(1 for area in window_inside if area == 0)} of them wholly outside the outline")
    else:
        print(f"{CHECK}: no {args.window:g} um window fits in the bounding box, so no window figures")

    # layers, one per worker
    SHARED.update(layout=layout, top=top, outline=outline, windows=windows)
    with ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("fork")) as pool:
        results = list(pool.map(measure, LAYERS))
    rows = [summarize(result, windows, window_inside, outline_area, dbu) for result in results]
    print_table(rows, dbu)

    # notes
    print(f"{CHECK}: global % is the layer over the chip area; inside % is the layer inside the outline over the "
          "window's part inside it; whole % is the layer over the whole window, as the deck's window test counts it")
    for row in rows:
        if row["outside"] > 0:
            print(f"{CHECK}: {row['layer']} has {row['outside']:.3f} um2 outside the outline, "
                  "counted in its global and whole-window figures")
    if args.csv:
        write_csv(args.csv, rows, outline_area, dbu)
        print(f"{CHECK}: table written to {args.csv}")
    if args.csv_windows:
        write_window_csv(args.csv_windows, rows, dbu)
        print(f"{CHECK}: every window written to {args.csv_windows}")
    print(f"{CHECK}: read in {read_time:.1f} s, measured in {time.monotonic() - start - read_time:.1f} s "
          f"with {args.threads} workers")

    empty = [row["layer"] for row in rows if row["shapes"] == 0]
    for name in empty:
        number, added = next((entry[1], entry[2]) for entry in LAYERS if entry[0] == name)
        print(f"FAIL {CHECK}: {name} has no shapes on {', '.join(f'{number}/{datatype}' for datatype in added)}")
    return 1 if empty else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--window", type=float, default=800.0, help="window side in um")
    parser.add_argument("--step", type=float, default=400.0, help="window step in um")
    parser.add_argument("--csv", type=Path, help="the table as CSV")
    parser.add_argument("--csv-windows", type=Path, help="every window of every layer as CSV")
    parser.add_argument("--threads", type=int, default=3, help="layers measured at once")
    args = parser.parse_args()
    if not 0 < args.step <= args.window:
        parser.error("the step must be positive and no larger than the window")
    if args.threads < 1:
        parser.error("at least one worker")
    try:
        return run(args)
    except CheckError as error:
        print(f"FAIL {CHECK}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
