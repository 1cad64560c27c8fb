#!/usr/bin/env python3
"""Filler cells taken out of a routed DEF where no other cell needs them."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class TrimError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def placed_box(x, y, orient, size, units):
    width, height = (round(size[0] * units), round(size[1] * units))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="the level's netlist, from which the same fillers are taken out")
    parser.add_argument("--netlist-out")
    parser.add_argument("--filler", default="sg13g2_fill_*", help="filler masters (glob)")
    parser.add_argument("--margin", type=float, default=10.0,
                        help="fillers within this distance of another cell stay (um)")
    parser.add_argument("--min-span", type=float, default=20.0,
                        help="an empty area narrower than this keeps its fillers (um)")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    lines = open(args.def_file).read().splitlines(keepends=True)
    units = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    if units is None:
        raise TrimError(f"{args.def_file} gives no units")

    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    fillers = {}
    needed = db.Region()
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        if not match:
            raise TrimError(f"unread component line {index + 1}: {lines[index].strip()}")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise TrimError(f"no LEF size for {master}")
        box = placed_box(int(x), int(y), orient, sizes[master], units)
        if fnmatch.fnmatchcase(master, args.filler):
            fillers[index] = box
        else:
            needed.insert(box)

    # Empty areas: away from every other cell, and wide enough to matter
    margin = round(args.margin * units)
    half_span = round(args.min_span * units / 2)
    fill_area = db.Region(list(fillers.values())).merged()
    empty = (fill_area - needed.sized(margin)).sized(-half_span).sized(half_span) & fill_area
    candidates = db.Region(list(fillers.values()))
    candidates.merged_semantics = False
    by_box = {box: index for index, box in fillers.items()}
    removed = {by_box[polygon.bbox()] for polygon in candidates.inside(empty).each()}

    output = lines[:start]
    output.append(f"COMPONENTS {end - start - 1 - len(removed)} ;\n")
    output += [line for index, line in enumerate(lines[start + 1:end], start + 1) if index not in removed]
    output += lines[end:]
    with open(args.out, "w") as out:
        out.writelines(output)
    # Fillers stand one to a line in the netlist, with no connections
    if args.netlist:
        names = {COMPONENT.match(lines[index]).group(1) for index in removed}
        kept, dropped = [], 0
        for line in open(args.netlist):
            words = line.split()
            if len(words) == 3 and words[2] == "();" and words[1] in names \
                    and fnmatch.fnmatchcase(words[0], args.filler):
                dropped += 1
                continue
            kept.append(line)
        if dropped != len(removed):
            raise TrimError(f"{args.netlist} holds {dropped} of the {len(removed)} fillers taken out")
        with open(args.netlist_out, "w") as out:
            out.writelines(kept)

    removed_area = sum(fillers[index].area() for index in removed) / units ** 2
    print(f"trim: {len(removed)} of {len(fillers)} fillers taken out ({removed_area:.0f} um2), "
          f"{end - start - 1 - len(fillers)} other components kept")


if __name__ == "__main__":
    try:
        main()
    except TrimError as error:
        print(f"trim: {error}")
        sys.exit(1)
