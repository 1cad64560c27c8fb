#!/usr/bin/env python3
"""Picture of the ECO's region of a placed DEF: released cells grey, new cells red,
new clock leaves blue, fill left out. Writes a PNG without outside packages."""

import argparse
import fnmatch
import re
import struct
import zlib
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def sizes(lefs):
    """Cell widths and heights in um from the LEF files."""
    found = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                found[name] = (float(words[1]), float(words[3]))
    return found


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    data += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="the ECO stage's report, whose inserted cells are drawn red")
    parser.add_argument("--clock", action="append", default=[], help="name pattern of new clock cells")
    parser.add_argument("--margin", type=float, default=120.0, help="um around the new cells")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inserted = set()
    section = False
    for line in Path(args.report).read_text().splitlines():
        if line.startswith("inserted (instance, cell)"):
            section = True
        elif section and line.startswith("  "):
            inserted.add(line.split()[0])
        elif section:
            section = False
    if not inserted:
        raise SystemExit(f"eco_image: {args.report} lists no inserted cells")
    size = sizes(args.lef)
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = []
    for line in text[text.index("COMPONENTS"):text.index("END COMPONENTS")].splitlines():
        match = COMPONENT.match(line)
        if not match or match.group(2).startswith("sg13g2_fill"):
            continue
        name, master = match.group(1), match.group(2)
        if master not in size:
            raise SystemExit(f"eco_image: no size for {master}")
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        kind = "new" if name in inserted else "old"
        if any(fnmatch.fnmatchcase(name, p) for p in args.clock):
            kind = "clock"
        cells.append((kind, x, y, *size[master]))
    new = [cell for cell in cells if cell[0] != "old"]
    if len(new) != len(inserted):
        raise SystemExit(f"eco_image: {len(new)} of the {len(inserted)} inserted cells found in the DEF")
    x0 = min(c[1] for c in new) - args.margin
    y0 = min(c[2] for c in new) - args.margin
    x1 = max(c[1] + c[3] for c in new) + args.margin
    y1 = max(c[2] + c[4] for c in new) + args.margin
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    pixels = bytearray([255] * (width * height * 3))
    colours = {"old": (170, 170, 170), "new": (220, 30, 30), "clock": (30, 60, 230)}
    for kind in ("old", "new", "clock"):
        for cell in cells:
            if cell[0] != kind:
                continue
            _, x, y, w, h = cell
            left, right = int((x - x0) * args.scale), int((x + w - x0) * args.scale)
            top, bottom = int((y1 - y - h) * args.scale), int((y1 - y) * args.scale)
            big = w > 50
            for row in range(max(top, 0), min(bottom, height)):
                for column in range(max(left, 0), min(max(right, left + 1), width)):
                    offset = (row * width + column) * 3
                    pixels[offset:offset + 3] = bytes((80, 80, 80) if big and kind == "old" else colours[kind])
    write_png(args.out, pixels, width, height)
    print(f"eco_image: {len(new)} new cells in {x1 - x0:.0f} x {y1 - y0:.0f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
