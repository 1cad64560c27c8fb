#!/usr/bin/env python3
"""Approved cell list: the installed standard-cell Liberty minus the removed families."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

PREFIX = "sg13g2_"

# families removed by the approved list; a family is the cell name without its drive suffix
REMOVED_FAMILIES = {
    "and4": "four-input gate",
    "or4": "four-input gate",
    "nand4": "four-input gate",
    "nor4": "four-input gate",
    "a22oi": "four-input gate",
    "a221oi": "five-input AOI",
    "mux4": "four-input mux",
    "ebufn": "tri-state",
    "einvn": "tri-state",
    "dlhq": "latch",
    "dlhr": "latch",
    "dlhrq": "latch",
    "dllr": "latch",
    "dllrq": "latch",
    "sdfbbp": "flop with asynchronous set",
    "dlygate4sd1": "delay cell",
    "dlygate4sd2": "delay cell",
    "dlygate4sd3": "delay cell",
    "sighold": "bus keeper",
}

# single sizes removed
REMOVED_CELLS = {
    "buf_1": "drive-1 buffer",
    "inv_1": "drive-1 inverter",
}

# latches that stay, because they are the clock gates
KEPT_LATCHES = ("lgcp", "slgcp")

CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')


def read_cells(liberty: Path) -> list[str]:
    cells = []
    with open(liberty, encoding="utf-8", errors="replace") as text:
        for line in text:
            match = CELL_LINE.match(line)
            if match:
                cells.append(match.group(1))
    return cells


def family(cell: str) -> str:
    name = cell[len(PREFIX):] if cell.startswith(PREFIX) else cell
    return re.sub(r"_\d+$", "", name)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True, type=Path,
                        help="standard-cell Liberty; the first names the list, others must agree")
    parser.add_argument("--cells", required=True, type=Path, help="approved cells, one a line")
    parser.add_argument("--dont-use", required=True, type=Path, help="patterns of removed cells, one a line")
    args = parser.parse_args()

    libraries = []
    for liberty in args.liberty:
        if not liberty.is_file():
            print(f"approved_cells: no Liberty file {liberty}", file=sys.stderr)
            return 2
        cells = read_cells(liberty)
        if not cells:
            print(f"approved_cells: no cell found in {liberty}", file=sys.stderr)
            return 2
        libraries.append((liberty, cells))

    reference, cells = libraries[0]
    for liberty, other in libraries[1:]:
        if sorted(other) != sorted(cells):
            differ = sorted(set(other) ^ set(cells))
            print(f"approved_cells: {liberty} and {reference} hold different cells: {' '.join(differ)}",
                  file=sys.stderr)
            return 2

    patterns = [f"{PREFIX}{name}_*" for name in REMOVED_FAMILIES if name != "sighold"]
    patterns.append(f"{PREFIX}sighold")
    patterns += [f"{PREFIX}{name}" for name in REMOVED_CELLS]

    removed = {cell for cell in cells
               if family(cell) in REMOVED_FAMILIES or cell[len(PREFIX):] in REMOVED_CELLS}

    # each pattern must hit a removed cell and nothing else
    for pattern in patterns:
        hits = fnmatch.filter(cells, pattern)
        if not hits:
            print(f"approved_cells: {pattern} matches no cell of {reference}", file=sys.stderr)
            return 1
        if not set(hits) <= removed:
            print(f"approved_cells: {pattern} also matches {sorted(set(hits) - removed)}", file=sys.stderr)
            return 1

    # a family that has vanished means the kit changed under us, so stop here rather than in a netlist
    missing = [name for name in REMOVED_FAMILIES if not any(family(c) == name for c in cells)]
    missing += [name for name in REMOVED_CELLS if f"{PREFIX}{name}" not in cells]
    if missing:
        print(f"approved_cells: {reference} lacks {' '.join(missing)}; the kit has changed", file=sys.stderr)
        return 1

    approved = [cell for cell in cells if cell not in removed]
    gates = [cell for cell in approved if family(cell) in KEPT_LATCHES]
    if len(gates) != len(KEPT_LATCHES):
        print(f"approved_cells: clock gates {KEPT_LATCHES} not all in {reference}", file=sys.stderr)
        return 1

    args.cells.parent.mkdir(parents=True, exist_ok=True)
    args.dont_use.parent.mkdir(parents=True, exist_ok=True)
    with open(args.cells, "w", encoding="utf-8") as out:
        out.write(f"# approved cells of {reference.name}: {len(approved)} of {len(cells)}\n")
        out.writelines(f"{cell}\n" for cell in sorted(approved))
    with open(args.dont_use, "w", encoding="utf-8") as out:
        out.write(f"# removed from {reference.name}: {len(removed)} cells\n")
        out.writelines(f"{pattern}\n" for pattern in patterns)

    print(f"approved_cells: {len(approved)} approved, {len(removed)} removed of {len(cells)} in {reference.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
