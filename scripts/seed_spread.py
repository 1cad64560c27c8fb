#!/usr/bin/env python3
"""Spread of the partition's synthesized area over the synthesis seeds, as the floorplan counts it."""

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_counts import cell_areas, count  # noqa: E402


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="one subfolder a seed, 0 to count - 1, each with synth.v")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--rev", default="")
    parser.add_argument("--outline-log", type=Path, help="floorplan log whose outline line gives the reserve and free area")
    args = parser.parse_args()

    areas = cell_areas(args.liberty)
    figures = []
    for seed in range(args.count):
        netlist = args.folder / str(seed) / "synth.v"
        if not netlist.is_file():
            print(f"FAIL seed spread: seed {seed} has no netlist ({netlist})")
            return 1
        result = count(netlist, set(args.macro), areas)
        if result["cells"] == 0:
            print(f"FAIL seed spread: seed {seed} holds no cell")
            return 1
        # as the floorplan counts it: registers as scan flops, buffers left out
        figures.append(result["scan area"] - result["buffer area"])

    reserve = free = None
    if args.outline_log:
        match = re.search(r"outline: \d+ um2 synthesized and (\d+) um2 reserved for layout and spares in (\d+) um2 free",
                          args.outline_log.read_text() if args.outline_log.is_file() else "")
        if match is None:
            print(f"FAIL seed spread: no outline line in {args.outline_log}")
            return 1
        reserve, free = float(match.group(1)), float(match.group(2))

    def share(area):
        return f", {100 * (area + reserve) / free:.2f}%" if free else ""

    print(f"seed spread of {args.rev or args.folder}: {args.count} seeds")
    for seed, area in enumerate(figures):
        print(f"  seed {seed:2d}  {area:10,.1f} um2{share(area)}")
    mean = statistics.mean(figures)
    print(f"mean {mean:,.0f} um2{share(mean)}, standard deviation {statistics.stdev(figures):,.0f} um2, "
          f"from {min(figures):,.0f}{share(min(figures))} to {max(figures):,.0f}{share(max(figures))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
