#!/usr/bin/env python3
"""Obstructions over a level's fill, added to its abstract: every fill layer of the filled GDS that
the technology LEF names is obstructed over the fill, with each pin of that layer cut out by the
layer's minimum spacing and the parent's strap lanes left open."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "lib"))
from fill import FILL_DATATYPE, LAYERS  # noqa: E402

GRID = 5
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class LefError(Exception):
    pass


def to_units(word, units):
    if not NUMBER.match(word):
        raise LefError(f"'{word}' is not a number")
    return int(round(float(word) * units))


def statements(lines, start, end):
    """(first line, words) of each statement between two lines, split at ';'."""
    words = []
    first = None
    for number in range(start, end):
        text = lines[number].split("#", 1)[0].replace(";", " ; ")
        for word in text.split():
            if first is None:
                first = number
            if word == ";":
                yield first, words
                words = []
                first = None
            else:
                words.append(word)
        if words and words[0] in ("PIN", "OBS", "PORT", "END", "MACRO"):
            yield first, words
            words = []
            first = None
    if words:
        raise LefError(f"line {first + 1}: statement without ';': {' '.join(words)}")


def shape(words, units, line):
    values = [to_units(word, units) for word in words[1:]]
    if words[0] == "RECT" and len(values) == 4:
        return db.Polygon(db.Box(*values))
    if words[0] == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])])
    raise LefError(f"line {line + 1}: shape not read: {' '.join(words)}")


def read_macro(lines):
    """The macro's name, units, size, pin shapes by layer, OBS lines and OBS shapes by layer."""
    units = 1000
    macro = None
    start = end = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2].rstrip(";"))
        if words and words[0] == "MACRO":
            if macro is not None:
                raise LefError("more than one MACRO")
            macro, start = words[1], number
        elif words[:2] == ["END", macro] and macro is not None:
            end = number
    if macro is None or end is None:
        raise LefError("no MACRO")

    size = None
    pins = {}
    obstructions = {}
    obs_start = obs_end = None
    owner = layer = None
    for line, words in statements(lines, start + 1, end):
        keyword = words[0]
        if keyword == "SIZE":
            size = db.Box(0, 0, to_units(words[1], units), to_units(words[3], units))
        elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0, 0):
            raise LefError(f"line {line + 1}: ORIGIN {words[1]} {words[2]}, only 0 0 is read")
        elif keyword == "PIN":
            owner = "PIN"
        elif keyword == "OBS":
            owner, obs_start = "OBS", line
        elif keyword == "END" and len(words) == 1 and owner == "OBS":
            owner, obs_end = None, line
        elif keyword == "END" and len(words) > 1 and owner == "PIN":
            owner = None
        elif keyword == "LAYER" and owner is not None:
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if owner is None or layer is None:
                raise LefError(f"line {line + 1}: a shape outside a pin or OBS")
            target = pins if owner == "PIN" else obstructions
            target.setdefault(layer, db.Region()).insert(shape(words, units, line))
        elif owner == "OBS" or (owner == "PIN" and keyword in ("VIA", "ITERATE")):
            raise LefError(f"line {line + 1}: statement not read in {owner}: {' '.join(words)}")
    if size is None:
        raise LefError(f"MACRO {macro} has no SIZE")
    return macro, units, size, pins, obstructions, (obs_start, obs_end), end


def read_tech(path):
    """Every layer that the technology LEF defines, with its minimum spacing (database units of 1 nm)."""
    layers = {}
    name = None
    in_table = False
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and name is None and len(words) == 2:
            name = words[1]
            layers[name] = None
            in_table = False
        elif name is not None and words[:2] == ["END", name]:
            name = None
        elif name is not None and words[0] == "SPACINGTABLE":
            in_table = True
        elif name is not None and words[0] == "SPACING" and len(words) > 1 and NUMBER.match(words[1]):
            value = to_units(words[1], 1000)
            layers[name] = value if layers[name] is None else min(layers[name], value)
        elif name is not None and in_table and words[0] == "WIDTH" and len(words) > 2:
            value = to_units(words[2], 1000)
            layers[name] = value if layers[name] is None else min(layers[name], value)
    if not layers:
        raise LefError(f"{path} defines no layer")
    return layers


def lane_bands(text, size):
    """LAYER:OFFSET:PITCH:WIDTH, bands centred OFFSET + k PITCH above the bottom edge, as the fill leaves them."""
    name, offset, pitch, width = text.split(":")
    bands = db.Region()
    centre = size.bottom + to_units(offset, 1000)
    half = to_units(width, 1000) // 2
    while centre - half < size.top:
        bands.insert(db.Box(size.left, centre - half, size.right, centre + half))
        centre += to_units(pitch, 1000)
    return name, bands


def rectangles(region):
    """The region as rectangles, in whichever of the two slab directions gives fewer."""
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        boxes = [polygon.bbox() for polygon in region.decompose_trapezoids_to_region(mode).each()]
        if best is None or len(boxes) < len(best):
            best = boxes
    if (db.Region(best).merged() ^ region.merged()).area():
        raise LefError("the rectangles do not make up the obstruction")
    return sorted(best, key=lambda box: (box.bottom, box.left))


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the level's abstract, one MACRO")
    parser.add_argument("--gds", required=True, help="the level's filled GDS")
    parser.add_argument("--top", help="the GDS cell of the level, the MACRO's name when not given")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lanes", action="append", default=[], metavar="LAYER:OFFSET:PITCH:WIDTH",
                        help="bands left open for the parent's straps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    macro, units, size, pins, obstructions, (obs_start, obs_end), macro_end = read_macro(lines)
    if units != 1000:
        raise LefError(f"DATABASE MICRONS {units}, only 1000 is read")
    tech = read_tech(args.tech_lef)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top or macro)
    if top is None:
        raise LefError(f"{args.gds} has no cell {args.top or macro}")
    if abs(layout.dbu - 1 / units) > 1e-9:
        raise LefError(f"{args.gds} has a database unit of {layout.dbu} um, the LEF {1 / units} um")

    # Fill layers of the GDS, by the fill's own names
    names = {number: name for name, number in LAYERS.items()}
    fill = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        if not shapes.is_empty():
            fill[names.get(info.layer, f"{info.layer}/{info.datatype}")] = shapes
    if not fill:
        raise LefError(f"{args.gds} holds no fill on datatype {FILL_DATATYPE}")

    lanes = {}
    for text in args.lanes:
        name, bands = lane_bands(text, size)
        if name not in tech:
            raise LefError(f"lanes on {name}, which the technology LEF does not define")
        lanes[name] = lanes.get(name, db.Region()) + bands

    outline = obstructions.get("OVERLAP", db.Region(size)).merged()
    new = {}
    unnamed = []
    for name, shapes in fill.items():
        if name not in tech:
            unnamed.append(name)
            print(f"lef fill: {name} holds {shapes.count()} fill shapes but is no layer of the technology LEF, "
                  f"so it gets no obstruction")
            continue

        # The fill's extent, snapped outward onto the grid, joins the
        # writer's own obstruction. Pins and lanes are then cut out.
        box = shapes.bbox()
        cover = db.Region(db.Box(box.left - box.left % GRID, box.bottom - box.bottom % GRID,
                                 box.right + (-box.right) % GRID, box.top + (-box.top) % GRID)) & outline
        clearance = tech[name] or 0
        cutouts = pins.get(name, db.Region()).sized(clearance)
        region = ((obstructions.get(name, db.Region()) + cover) - cutouts - lanes.get(name, db.Region())).merged()
        if region.grid_check(GRID, GRID).count():
            raise LefError(f"{name} obstruction has vertices off the {GRID} nm grid")
        uncovered = shapes - region
        if not uncovered.is_empty():
            where = uncovered.bbox()
            raise LefError(f"{name}: {uncovered.count()} pieces of fill within ({microns(where.left, units)} "
                           f"{microns(where.bottom, units)}) ({microns(where.right, units)} "
                           f"{microns(where.top, units)}) lie in a lane or a pin's cutout")
        boxes = rectangles(region)
        new[name] = boxes
        print(f"lef fill: {name}: {shapes.count()} fill shapes, {len(boxes)} obstruction rectangles, "
              f"{len(pins.get(name, db.Region()))} pin shapes cut out by {microns(clearance, units)} um"
              + (f", {len(lanes[name])} lanes open" if name in lanes else ""))

    # The OBS section again: each fill layer's group replaced where it
    # stood, new layers after the writer's, the rest as written
    def group(name):
        return [f"    LAYER {name} ;"] + [f"     RECT {microns(b.left, units)} {microns(b.bottom, units)} "
                                          f"{microns(b.right, units)} {microns(b.top, units)} ;" for b in new[name]]

    section = ["  OBS"]
    done = set()
    if obs_start is not None:
        layer = None
        for number in range(obs_start + 1, obs_end):
            words = lines[number].split()
            if words and words[0] == "LAYER":
                layer = words[1]
                if layer in new and layer not in done:
                    section += group(layer)
                    done.add(layer)
            if layer not in new:
                section.append(lines[number])
    order = list(tech)
    for name in sorted(set(new) - done, key=order.index):
        section += group(name)
    section.append("  END")
    if obs_start is None:
        result = lines[:macro_end] + section + lines[macro_end:]
    else:
        result = lines[:obs_start] + section + lines[obs_end + 1:]
    note = f"# obstructions over the fill of {Path(args.gds).name} added by lef_fill_obstructions.py"
    if unnamed:
        note += f"; {', '.join(unnamed)} holds fill but has no layer in the technology LEF"
    Path(args.out).write_text("\n".join([note] + result) + "\n")
    print(f"lef fill: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (LefError, OSError, RuntimeError) as error:
        print(f"lef fill: {error}")
        sys.exit(1)
