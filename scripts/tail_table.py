#!/usr/bin/env python3
"""Chip size at each tail length, from the partition's and the top's synthesized netlists."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_counts import cell_areas, count  # noqa: E402

PARTITIONS = 4
TARGET = 85_000


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partitions", nargs="+", help="TAIL_LEN=NETLIST of the partition")
    parser.add_argument("--top", required=True, type=Path, help="the top's netlist, partitions as macros")
    parser.add_argument("--macro", action="append", default=[], help="a macro or hardened block")
    parser.add_argument("--partition-added", type=int, required=True,
                        help="cells that layout adds to a partition (tree, hold repair)")
    parser.add_argument("--top-added", type=int, required=True, help="cells that layout adds to the top")
    parser.add_argument("--liberty", type=Path, required=True, help="standard-cell Liberty, for the areas")
    args = parser.parse_args()
    areas = cell_areas(args.liberty)

    for path in [args.top] + [Path(item.rpartition("=")[2]) for item in args.partitions]:
        if not path.is_file():
            print(f"tail_table: no netlist {path}", file=sys.stderr)
            return 1
    top = count(args.top, set(args.macro), areas)

    rows = []
    for item in args.partitions:
        length, _, path = item.rpartition("=")
        partition = count(Path(path), set(args.macro), areas)
        synthesized = PARTITIONS * partition["cells"] + top["cells"]
        placed = PARTITIONS * (partition["cells"] + args.partition_added) + top["cells"] + args.top_added
        rows.append((int(length), partition, synthesized, placed))

    best = min(rows, key=lambda row: (abs(row[3] - TARGET), row[0]))[0]
    header = ["TAIL_LEN", "Partition cells", "Without buffers and ties", "Registers", "Cell area (um2)",
              "Chip synthesized", "Chip placed (estimate)", "From 85,000"]
    table = [header]
    for length, partition, synthesized, placed in rows:
        table.append([str(length), f"{partition['cells']:,}", f"{partition['logic']:,}",
                      f"{partition['registers']:,}", f"{partition['scan area']:,.0f}",
                      f"{synthesized:,}", f"{placed:,}",
                      f"{placed - TARGET:+,}"])
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in table[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print()
    print(f"Top: {top['cells']:,} cells, {top['logic']:,} without buffers and ties, {top['registers']:,} registers, "
          f"{top['scan area']:,.0f} um2 of cells with scan flops.")
    print("Cell area counts standard cells with every register as a scan flop, macros aside.")
    print(f"Placed estimate: {PARTITIONS} x (partition + {args.partition_added:,}) + top + {args.top_added:,}.")
    print(f"Nearest {TARGET:,}: TAIL_LEN = {best}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
