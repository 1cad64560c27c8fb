#!/usr/bin/env python3
"""A level's abstract against the fill of its GDS: every fill layer that the technology LEF names is
obstructed over each fill shape, no obstruction lies in a strap lane, and none covers a pin of its
layer."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "lib"))
from fill import FILL_DATATYPE, LAYERS  # noqa: E402
from lef_outline import shapes_of  # noqa: E402


def polygon(points):
    return db.Polygon([db.Point(x, y) for x, y in points])


def microns(box, units):
    return f"({box.left / units:.3f} {box.bottom / units:.3f}) ({box.right / units:.3f} {box.top / units:.3f})"


def tech_layers(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True, help="the level's filled GDS")
    parser.add_argument("--top", help="the GDS cell of the level, the MACRO's name when not given")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lanes", action="append", default=[], metavar="LAYER:OFFSET:PITCH:WIDTH",
                        help="bands that must hold no obstruction")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="how far a fill shape may reach past the obstructions (um)")
    args = parser.parse_args()

    failures = []
    lef = Path(args.lef)
    if not lef.is_file() or not Path(args.gds).is_file() or not Path(args.tech_lef).is_file():
        missing = [path for path in (args.lef, args.gds, args.tech_lef) if not Path(path).is_file()]
        print(f"FAIL lef fill: no file {' '.join(missing)}")
        return 1
    macros = [line.split()[1] for line in lef.read_text().splitlines() if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        print(f"FAIL lef fill: {lef} holds {len(macros)} MACROs, one is read")
        return 1
    macro = macros[0]
    units = 1000
    try:
        (width, height), shapes = shapes_of(lef, macro, units)
    except ValueError as error:
        print(f"FAIL lef fill: {lef}: {error}")
        return 1
    obstructions = {}
    pins = {}
    for owner, layer, points, _ in shapes:
        if owner == "OBS":
            obstructions.setdefault(layer, db.Region()).insert(polygon(points))
        else:
            pins.setdefault(layer, []).append((owner.split()[1], db.Region(polygon(points))))
    for layer in obstructions:
        obstructions[layer].merge()
    defined = tech_layers(args.tech_lef)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top or macro)
    if top is None:
        print(f"FAIL lef fill: {args.gds} has no cell {args.top or macro}")
        return 1
    if abs(layout.dbu * units - 1) > 1e-9:
        print(f"FAIL lef fill: {args.gds} has a database unit of {layout.dbu} um, not 1 nm")
        return 1

    # Fill of every layer, against the obstructions
    names = {number: name for name, number in LAYERS.items()}
    tolerance = int(round(args.tolerance * units))
    fill_layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        fill = db.Region(top.begin_shapes_rec(index))
        if fill.is_empty():
            continue
        fill_layers += 1
        name = names.get(info.layer, f"{info.layer}/{info.datatype}")
        if name not in defined:
            print(f"lef fill: {name} holds {fill.count()} fill shapes and is no layer of the technology LEF, "
                  f"so it is not compared")
            continue
        if name not in obstructions:
            failures.append(f"{name} holds {fill.count()} fill shapes and the LEF has no obstruction on it")
            continue
        uncovered = fill.not_inside(obstructions[name].sized(tolerance))
        if not uncovered.is_empty():
            failures.append(f"{name}: {uncovered.count()} of {fill.count()} fill shapes reach more than "
                            f"{args.tolerance:g} um past the obstructions, within {microns(uncovered.bbox(), units)}")
            continue
        print(f"lef fill: {name}: {fill.count()} fill shapes under obstructions")
    if fill_layers == 0:
        failures.append(f"{args.gds} holds no fill on datatype {FILL_DATATYPE}")

    # Lanes open
    for text in args.lanes:
        name, offset, pitch, lane_width = text.split(":")
        centre = int(round(float(offset) * units))
        half = int(round(float(lane_width) * units)) // 2
        lanes = 0
        while centre - half < height:
            band = db.Region(db.Box(0, centre - half, width, centre + half))
            covered = obstructions.get(name, db.Region()) & band
            if not covered.is_empty():
                failures.append(f"obstruction on {name} covers {covered.area() / units ** 2:.3f} um2 of lane {lanes} "
                                f"({(centre - half) / units:.3f} to {(centre + half) / units:.3f} um), "
                                f"within {microns(covered.bbox(), units)}")
            centre += int(round(float(pitch) * units))
            lanes += 1
        print(f"lef fill: {lanes} lanes on {name} checked")

    # Pins uncovered
    for layer, shapes_on_layer in sorted(pins.items()):
        covered = [pin for pin, shape in shapes_on_layer
                   if not (obstructions.get(layer, db.Region()) & shape).is_empty()]
        if covered:
            failures.append(f"obstruction on {layer} covers {len(covered)} of {len(shapes_on_layer)} pin shapes, "
                            f"the first of {covered[0]}")
    print(f"lef fill: {sum(len(shapes) for shapes in pins.values())} pin shapes checked for obstructions")

    for failure in failures:
        print(f"FAIL lef fill: {failure}")
    if failures:
        return 1
    print(f"lef fill: {macro}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
