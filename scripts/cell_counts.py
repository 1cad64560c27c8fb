#!/usr/bin/env python3
"""Cell counts of gate netlists by kind, as an RST table."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_approved import instances, statements  # noqa: E402

KINDS = [
    ("buffers", r"sg13g2_buf_\d+"),
    ("inverters", r"sg13g2_inv_\d+"),
    ("ties", r"sg13g2_tie(hi|lo)"),
    ("registers", r"sg13g2_s?df\w+"),
    ("clock gates", r"sg13g2_s?lgcp_\d+"),
]


def count(netlist: Path, macros: set[str]) -> dict[str, int]:
    parsed = list(statements(netlist.read_text()))
    modules = {module for module, _ in parsed}
    cells = collections.Counter()
    for _, statement in parsed:
        instance = instances(statement)
        if instance is not None:
            cells[instance[0]] += len(instance[1])
    result = {"cells": 0, "macros": 0}
    result.update({kind: 0 for kind, _ in KINDS})
    for cell, number in cells.items():
        if cell in modules:
            continue
        if cell in macros:
            result["macros"] += number
            continue
        result["cells"] += number
        for kind, pattern in KINDS:
            if re.fullmatch(pattern, cell):
                result[kind] += number
                break
    result["logic"] = result["cells"] - result["buffers"] - result["ties"]
    return result


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST")
    parser.add_argument("--macro", action="append", default=[], help="a macro or hardened block, counted apart")
    args = parser.parse_args()

    rows = []
    for item in args.netlists:
        label, _, path = item.rpartition("=")
        netlist = Path(path)
        if not netlist.is_file():
            print(f"cell_counts: no netlist {netlist}", file=sys.stderr)
            return 1
        result = count(netlist, set(args.macro))
        if result["cells"] == 0:
            print(f"cell_counts: {netlist} holds no cell", file=sys.stderr)
            return 1
        rows.append([label] + [f"{result[key]:,}" for key in
                                ("cells", "buffers", "logic", "registers", "clock gates", "ties", "macros")])

    header = ["Netlist", "Cells", "Buffers", "Without buffers and ties", "Registers", "Clock gates", "Ties",
              "Macros"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
