#!/usr/bin/env python3
"""The GDS layers that differ between a released layout and a changed one, and whether a metal-only
change kept every base layer as released."""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

CHECK = "gds layers"

# Every datatype of these layers belongs to the metal masks. Pin, text, label
# and the fill datatypes (filler, nofill, slit) are drawn for that layer alone
# and change with its routing, so a metal fix may touch them. Any other layer
# is a base layer, markers and TEXT included, because only a cell added, moved
# or changed alters them. Note that Cont, below Metal1, and the MIM layers
# between Metal5 and TopMetal1 are base layers here.
METAL = re.compile(r"(Metal[1-5]|TopMetal[12])")
VIA = re.compile(r"(Via[1-4]|TopVia[12])")

# Enough to find an instance change in the report; the counts are complete
SHOWN_INSTANCES = 5


class CheckError(Exception):
    pass


def read_layer_table(path):
    """Name of each layer/datatype in the kit's layer properties ("Metal1.pin" for 8/2)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer table {path} not read: {error}") from error
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            raise CheckError(f"layer table {path}: source '{source}' of {name} does not parse")
        names[(int(match[1]), int(match[2]))] = name.strip()
    if not names:
        raise CheckError(f"layer table {path} names no layer")
    return names


def layer_class(name):
    base_name = name.split(".")[0]
    if METAL.fullmatch(base_name):
        return "metal"
    if VIA.fullmatch(base_name):
        return "via"
    return "base"


def read_gds(path, top_name):
    if not Path(path).is_file():
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path} not read: {error}") from error
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} holds no cell {top_name}")
    return layout, top


def layers_of(layout, top):
    """Layer index of each layer/datatype that holds a shape or text under the top cell."""
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layers


def base_cells(layout, indexes):
    """Cells whose own shapes or children hold a base layer (standard cells and macros, not vias)."""
    return {cell.name for cell in layout.each_cell()
            if any(not cell.bbox_per_layer(index).empty() for index in indexes)}


def instances(layout, top, cells):
    """Multiset of the top cell's instances of the given cells, by cell name and placement."""
    found = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in cells:
            continue
        placement = str(instance.dcplx_trans)
        if instance.is_regular_array():
            placement += f" array {instance.na} x {instance.nb} by {instance.da} {instance.db}"
        found[(name, placement)] += 1
    return found


# Both layouts are read once before the workers start, and each worker
# inherits them by fork.
LAYOUTS = {}


def compare_layer(key):
    """XOR area and text differences of one layer/datatype over the flattened top cells."""
    store = LAYOUTS.setdefault("store", db.DeepShapeStore())
    regions = []
    texts = []
    for side in ("released", "changed"):
        layout, top, layers = LAYOUTS[side]
        index = layers.get(key)
        if index is None:
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        found = collections.Counter()
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y)] += 1
            shapes.next()
        texts.append(found)
    difference = regions[0] ^ regions[1]
    area = 0 if difference.is_empty() else difference.area()
    box = None if difference.is_empty() else difference.bbox()
    text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return key, area, box, text_changes


def compare(args, lines):
    names = read_layer_table(args.layer_table)
    layouts = {}
    for side, path in (("released", args.released), ("changed", args.changed)):
        layouts[side] = read_gds(path, args.top)
    released_layout, changed_layout = layouts["released"][0], layouts["changed"][0]
    if released_layout.dbu != changed_layout.dbu:
        raise CheckError(f"database units differ: {released_layout.dbu} and {changed_layout.dbu} um")
    dbu = released_layout.dbu

    # layer names from the kit
    classes = {}
    unknown = []
    for side, (layout, top) in layouts.items():
        layers = layers_of(layout, top)
        for key in layers:
            if key not in names:
                unknown.append(f"{key[0]}/{key[1]} in the {side} layout")
            else:
                classes[key] = layer_class(names[key])
        LAYOUTS[side] = (layout, top, layers)
    if unknown:
        raise CheckError(f"layers not in the kit's layer table: {', '.join(sorted(set(unknown)))}")
    keys = sorted(classes)
    lines.append(f"{CHECK}: {args.top} of {args.released} against {args.changed}, "
                 f"{len(keys)} layers named by {args.layer_table}")

    # top-level instances of cells with base layers
    failures = []
    cells = set()
    for side in ("released", "changed"):
        layout, _, layers = LAYOUTS[side]
        cells |= base_cells(layout, [index for key, index in layers.items() if classes[key] == "base"])
    released_instances = instances(layouts["released"][0], layouts["released"][1], cells)
    changed_instances = instances(layouts["changed"][0], layouts["changed"][1], cells)
    removed = released_instances - changed_instances
    added = changed_instances - released_instances
    if removed or added:
        examples = [f"{name} {placement} only in released" for name, placement in list(removed)[:SHOWN_INSTANCES]]
        examples += [f"{name} {placement} only in changed" for name, placement in list(added)[:SHOWN_INSTANCES]]
        failures.append(f"top-level instances of cells with base layers differ: {sum(removed.values())} only in "
                        f"released, {sum(added.values())} only in changed ({'; '.join(examples)})")
    lines.append(f"{CHECK}: {sum(released_instances.values())} top-level instances of {len(cells)} cells with base "
                 f"layers in released, {sum(changed_instances.values())} in changed, "
                 f"{sum(removed.values()) + sum(added.values())} differ")

    # flattened shapes and texts, one layer per worker
    with ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("fork")) as pool:
        results = list(pool.map(compare_layer, keys))
    differing = []
    for key, area, box, text_changes in results:
        if not area and not text_changes:
            continue
        name = names[key]
        where = ""
        if box is not None:
            where = (f" within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                     f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        lines.append(f"{name:<20} {key[0]:>3}/{key[1]:<3} {classes[key]:<5} XOR {area * dbu * dbu:12.3f} um2, "
                     f"{text_changes} texts{where}")
        differing.append((key, name))

    base = [f"{name} {key[0]}/{key[1]}" for key, name in differing if classes[key] == "base"]
    if base:
        failures.append(f"{len(differing)} of {len(keys)} layers differ, {len(base)} of them base layers: "
                        f"{', '.join(base)}")
    for failure in failures:
        lines.append(f"FAIL {CHECK}: {failure}")
    if failures:
        return 1
    if differing:
        changed = ", ".join(name for _, name in differing)
        lines.append(f"{CHECK}: {len(differing)} of {len(keys)} layers differ, every one metal or via: {changed}")
    else:
        lines.append(f"{CHECK}: no layer differs among {len(keys)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="GDS as released")
    parser.add_argument("--changed", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--layer-table", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"), help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, help="report file")
    args = parser.parse_args()

    start = time.monotonic()
    lines = []
    try:
        status = compare(args, lines)
    except (CheckError, RuntimeError, OSError) as error:
        lines.append(f"FAIL {CHECK}: {error}")
        status = 1
    workers = f"{args.threads} worker" + ("s" if args.threads != 1 else "")
    lines.append(f"{CHECK}: {time.monotonic() - start:.1f} s with {workers}")
    print("\n".join(lines))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
