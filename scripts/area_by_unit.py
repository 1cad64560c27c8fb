#!/usr/bin/env python3
"""Synthesized area of a flat netlist by unit and by cell kind, and the change between two netlists."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_counts import KINDS, cell_areas  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def output_pins(liberty: Path) -> dict[str, set[str]]:
    pins = collections.defaultdict(set)
    cell = None
    pin = None
    for line in liberty.read_text(errors="replace").splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            pins[cell].add(pin)
    return pins


def parse(netlist: Path):
    text = re.sub(r"//[^\n]*", "", netlist.read_text())
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.DOTALL)
    body = text[text.index("module"):]
    cells = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells


def register_unit(name: str, depth: int) -> str:
    path = re.sub(r"\[[^\]]*\]", lambda m: m.group(0).replace(".", "_"), name).split(".")[:-1]
    return ".".join(path[:depth]) if path else "(partition)"


def kind(cell: str) -> str:
    for label, pattern in KINDS:
        if re.fullmatch(pattern, cell):
            return label
    return "logic"


def areas_by_unit(netlist: Path, liberty: Path, macros: set[str], depth: int):
    areas = cell_areas(liberty)
    outputs = output_pins(liberty)
    cells = parse(netlist)
    drivers = {}
    for index, (cell, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = index

    # Every gate goes to the unit of the nearest register or macro that it
    # feeds, found by a breadth-first walk back from their inputs.
    unit_of = {}
    frontier = []
    for index, (cell, name, pins) in enumerate(cells):
        if kind(cell) in ("registers", "clock gates") or cell in macros:
            unit_of[index] = register_unit(name, depth)
            frontier.append(index)
    while frontier:
        following = []
        for index in sorted(frontier, key=lambda i: unit_of[i]):
            cell, _, pins = cells[index]
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    continue
                source = drivers.get(net)
                if source is not None and source not in unit_of:
                    unit_of[source] = unit_of[index]
                    following.append(source)
        frontier = following

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for index, (cell, _, _) in enumerate(cells):
        if cell in macros:
            continue
        if cell not in areas:
            raise KeyError(f"{cell} has no area in the Liberty")
        unit = unit_of.get(index, "(ports)")
        scan = re.sub(r"^sg13g2_dfrbpq_", "sg13g2_sdfrbpq_", cell)
        table[unit][kind(cell)] += areas.get(scan, areas[cell])
        table[unit]["cells"] += 1
    return table


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--lanes", action="store_true", help="add the lanes together")
    args = parser.parse_args()
    for path in (args.before, args.after):
        if not path.is_file():
            print(f"area_by_unit: no netlist {path}", file=sys.stderr)
            return 1

    tables = [areas_by_unit(path, args.liberty, set(args.macro), args.depth) for path in (args.before, args.after)]
    if args.lanes:
        tables = [merge_lanes(table) for table in tables]
    kinds = ["logic", "inverters", "buffers", "registers", "clock gates", "ties"]
    header = ["Unit"] + [f"{k} +/-" for k in kinds] + ["Before (um2)", "After (um2)", "Change (um2)"]
    rows = []
    totals = [0.0, 0.0]
    change_by_kind = collections.Counter()
    for unit in sorted(set(tables[0]) | set(tables[1])):
        before = tables[0].get(unit, {})
        after = tables[1].get(unit, {})
        total = [sum(v for k, v in side.items() if k != "cells") for side in (before, after)]
        totals[0] += total[0]
        totals[1] += total[1]
        changes = []
        for k in kinds:
            delta = after.get(k, 0.0) - before.get(k, 0.0)
            change_by_kind[k] += delta
            changes.append(f"{delta:+.0f}")
        rows.append([unit] + changes + [f"{total[0]:,.0f}", f"{total[1]:,.0f}", f"{total[1] - total[0]:+,.0f}"])
    rows.append(["all"] + [f"{change_by_kind[k]:+.0f}" for k in kinds]
                + [f"{totals[0]:,.0f}", f"{totals[1]:,.0f}", f"{totals[1] - totals[0]:+,.0f}"])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Registers as their scan flops; before {args.before}, after {args.after}")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    return 0


def merge_lanes(table):
    merged = collections.defaultdict(lambda: collections.defaultdict(float))
    for unit, row in table.items():
        key = re.sub(r"^g_lane\[\d+\]", "g_lane[*]", unit)
        for k, v in row.items():
            merged[key][k] += v
    return merged


if __name__ == "__main__":
    sys.exit(main())
