#!/usr/bin/env python3
"""A block's LEF against its die outline: SIZE is the die's bounding box, an
OVERLAP shape covers the outline, and no pin or obstruction lies outside it."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "lib"))
from outline import area, bounding_box, intersect, outside, read_die_area, slabs  # noqa: E402

GEOMETRY = {"LAYER", "RECT", "POLYGON"}
SKIPPED = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "DIRECTION", "USE", "SHAPE", "PROPERTY"}


def shapes_of(lef: Path, macro: str, units: int):
    """(owner, layer, points) of every shape in the macro, and its SIZE."""
    shapes = []
    size = None
    owner = None
    layer = None
    in_macro = False
    for number, line in enumerate(lef.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if keyword == "END":
            if len(words) > 1 and words[1] == macro:
                in_macro = False
            elif len(words) == 1 and owner == "OBS":
                owner = None
            elif len(words) > 1 and owner == f"PIN {words[1]}":
                owner = None
            continue
        if keyword == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            owner = f"PIN {words[1]}"
        elif keyword == "OBS":
            owner = "OBS"
        elif keyword == "PORT":
            pass
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if owner is None or layer is None:
                raise ValueError(f"line {number}: a shape outside a pin or OBS")
            values = [round(float(word) * units) for word in words[1:] if word != ";"]
            if words[-1] != ";" or len(values) % 2 or (keyword == "RECT" and len(values) != 4):
                raise ValueError(f"line {number}: shape not read: {line.strip()}")
            if keyword == "RECT":
                x1, y1, x2, y2 = values
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            else:
                points = list(zip(values[0::2], values[1::2]))
            shapes.append((owner, layer, points, number))
        elif keyword in SKIPPED or keyword.startswith("ANTENNA"):
            pass
        elif owner is not None and keyword not in GEOMETRY:
            raise ValueError(f"line {number}: statement not read in {owner}: {line.strip()}")
    if size is None:
        raise ValueError(f"no macro {macro} with a SIZE")
    return size, shapes


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout, for its die area")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    try:
        units, die = read_die_area(args.def_file)
        size, shapes = shapes_of(args.lef, args.macro, units)
        notch = outside(die)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL lef outline: {error}")
        return 1

    faults = []
    if not notch:
        faults.append("the die area is a rectangle, so there is no notch to check")
    box = bounding_box(die)
    if box[:2] != (0, 0) or size != (box[2], box[3]):
        faults.append(f"SIZE {size[0] / units} x {size[1] / units} is not the die's bounding box "
                      f"{box[2] / units} x {box[3] / units} at the origin")

    overlap_pieces = []
    for owner, layer, points, number in shapes:
        pieces = slabs(points)
        inside_notch = sum(area([cut]) for piece in pieces for hole in notch
                           if (cut := intersect(piece, hole)))
        if layer == "OVERLAP":
            overlap_pieces += pieces
        if inside_notch:
            faults.append(f"line {number}: {owner} shape on {layer} covers "
                          f"{inside_notch / units ** 2:.3f} um2 of the notch")

    die_area = area(slabs(die))
    if not overlap_pieces:
        faults.append("no OVERLAP shape describes the outline")
    elif area(overlap_pieces) != die_area:
        faults.append(f"OVERLAP shapes cover {area(overlap_pieces) / units ** 2:.3f} um2, "
                      f"the die {die_area / units ** 2:.3f} um2")

    for fault in faults:
        print(f"FAIL lef outline: {fault}")
    if faults:
        return 1
    holes = ", ".join(f"({hole[0] / units}, {hole[1] / units}) to ({hole[2] / units}, {hole[3] / units})"
                      for hole in notch)
    print(f"lef outline: {args.macro} SIZE {size[0] / units} x {size[1] / units}, notch {holes} "
          f"free of {len(shapes)} shapes, OVERLAP {die_area / units ** 2:.3f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
