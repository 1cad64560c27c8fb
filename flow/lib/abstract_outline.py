#!/usr/bin/env python3
"""Fits a block's LEF abstract to a rectilinear die: obstructions clipped to
the outline and the outline itself as an OVERLAP shape."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from outline import area, intersect, outside, read_die_area, slabs  # noqa: E402


def microns(value: int, units: int) -> str:
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rect_line(indent: str, rect, units: int) -> str:
    return indent + "RECT " + " ".join(microns(value, units) for value in rect) + " ;"


def fit(lines: list[str], units: int, points, macro: str) -> list[str]:
    notch = outside(points)
    if not notch:
        raise ValueError("the die area is a rectangle: there is nothing to fit")
    pieces = slabs(points)
    out = []
    section = None
    in_macro = False
    overlap_written = False

    def dbu(words):
        return tuple(round(float(word) * units) for word in words)

    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        keyword = words[0] if words else ""

        if keyword == "MACRO":
            in_macro = words[1] == macro
        elif in_macro and keyword == "PIN":
            section = "pin"
        elif in_macro and keyword == "OBS":
            section = "obs"
            out.append(line)
            indent = line[:len(line) - len(line.lstrip())] + "  "
            out.append(f"{indent}LAYER OVERLAP ;")
            polygon = " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in points)
            out.append(f"{indent}  POLYGON {polygon} ;")
            overlap_written = True
            continue
        elif in_macro and keyword == "END" and len(words) > 1 and words[1] == macro:
            if not overlap_written:
                indent = line[:len(line) - len(line.lstrip())] + "  "
                polygon = " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in points)
                out += [f"{indent}OBS", f"{indent}  LAYER OVERLAP ;", f"{indent}    POLYGON {polygon} ;", f"{indent}END"]
                overlap_written = True
            in_macro = False
            section = None
        elif in_macro and section == "obs" and keyword == "END":
            section = None

        if in_macro and section == "obs" and keyword not in ("", "OBS", "LAYER", "RECT", "END"):
            raise ValueError(f"line {number}: {keyword} in OBS is not handled: {line.strip()}")
        if in_macro and section == "obs" and keyword == "LAYER" and words[1] == "OVERLAP":
            raise ValueError(f"line {number}: the abstract already has an OVERLAP shape")

        if in_macro and section == "obs" and keyword == "RECT":
            rect = dbu(words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            for piece in pieces:
                clipped = intersect(rect, piece)
                if clipped:
                    out.append(rect_line(indent, clipped, units))
            continue

        if in_macro and section == "pin" and keyword in ("RECT", "POLYGON"):
            coordinates = [word for word in words[1:] if word != ";"]
            values = dbu(coordinates)
            xs, ys = values[0::2], values[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if any(intersect(box, hole) for hole in notch):
                raise ValueError(f"line {number}: a pin shape lies in the notch: {line.strip()}")

        out.append(line)

    if not overlap_written:
        raise ValueError(f"no macro {macro} in the abstract")
    return out


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True, help="abstract as written")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout, for its die area")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        units, points = read_die_area(args.def_file)
        lines = args.lef.read_text().splitlines()
        fitted = fit(lines, units, points, args.macro)
    except (OSError, ValueError) as error:
        print(f"abstract outline: {error}", file=sys.stderr)
        return 1

    args.out.write_text("\n".join(fitted) + "\n")
    notch = outside(points)
    print(f"abstract outline: {args.macro} fitted to a die of {len(points)} corners, "
          f"{microns(area(notch), units * units)} um2 left free in {len(notch)} notch rectangle(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
