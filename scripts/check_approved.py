#!/usr/bin/env python3
"""Fails a gate netlist that holds an instance of a cell outside the approved list."""

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "logic", "specify", "endspecify",
}

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<line_comment>//[^\n]*)
    | (?P<block_comment>/\*.*?\*/)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<string>"(?:\\.|[^"\\])*")
    | (?P<escaped>\\\S+)
    | (?P<directive>`[^\n]*)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>[0-9][0-9_]*(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text: str):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def statements(text: str):
    """Yields (module, [tokens]) for every statement inside a module body."""
    module = None
    current = []
    depth = 0
    for kind, value in tokens(text):
        if module is None:
            if kind == "name" and value in ("module", "macromodule"):
                module = ""
                current = []
            continue
        if module == "":
            if kind != "name":
                raise ValueError("module without a name")
            module = value
            current = []
            depth = 0
            continue
        if kind == "name" and value == "endmodule" and depth == 0:
            module = None
            current = []
            continue
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        if value == ";" and depth == 0:
            yield module, current
            current = []
        else:
            current.append((kind, value))


def instances(statement):
    """Cell type and instance names of one statement, or None if it is no instance."""
    if not statement or statement[0][0] != "name" or statement[0][1] in DECLARATIONS:
        return None
    cell = statement[0][1]
    rest = statement[1:]
    if rest and rest[0][1] == "#":
        depth = 0
        for index, (_, value) in enumerate(rest[1:], start=1):
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                rest = rest[index + 1:]
                break
    names = []
    depth = 0
    expect_name = True
    for kind, value in rest:
        if depth == 0 and expect_name:
            if kind != "name":
                return None
            names.append(value)
            expect_name = False
            continue
        if value in "([":
            depth += 1
        elif value in ")]":
            depth -= 1
        elif value == "," and depth == 0:
            expect_name = True
    return (cell, names) if names else None


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="approved cells, one a line")
    parser.add_argument("--dont-use", required=True, type=Path, help="patterns of removed cells")
    parser.add_argument("--macro", action="append", default=[],
                        help="a macro or hardened block that may be instantiated")
    args = parser.parse_args()

    for path in (args.netlist, args.cells, args.dont_use):
        if not path.is_file():
            print(f"check_approved: FAIL, no file {path}", file=sys.stderr)
            return 2

    approved = {line.strip() for line in args.cells.read_text().splitlines()
                if line.strip() and not line.startswith("#")}
    removed = [line.strip() for line in args.dont_use.read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    if not approved or not removed:
        print("check_approved: FAIL, the approved list or the removed patterns are empty", file=sys.stderr)
        return 2

    try:
        found = [(module, instances(statement)) for module, statement in statements(args.netlist.read_text())]
    except ValueError as error:
        print(f"check_approved: FAIL, {args.netlist} does not parse: {error}", file=sys.stderr)
        return 2
    modules = {module for module, _ in found}
    if not modules:
        print(f"check_approved: FAIL, {args.netlist} holds no module", file=sys.stderr)
        return 2

    counts = collections.Counter()
    outside = collections.defaultdict(list)
    for module, instance in found:
        if instance is None:
            continue
        cell, names = instance
        counts[cell] += len(names)
        # a module of the netlist is hierarchy, unless it poses as a library cell
        shadows = cell in approved or any(fnmatch.fnmatch(cell, pattern) for pattern in removed)
        if cell in modules and not shadows:
            continue
        if cell in approved and cell not in modules:
            continue
        if cell in args.macro:
            continue
        outside[cell] += [f"{module}/{name}" for name in names]

    total = sum(counts.values())
    if total == 0:
        print(f"check_approved: FAIL, {args.netlist} holds no instance", file=sys.stderr)
        return 2

    if outside:
        for cell in sorted(outside):
            why = "removed" if any(fnmatch.fnmatch(cell, p) for p in removed) else "not approved"
            if cell in modules and (cell in approved or why == "removed"):
                why = "a module named like a library cell"
            shown = ", ".join(outside[cell][:3]) + (" ..." if len(outside[cell]) > 3 else "")
            print(f"check_approved: {cell}: {len(outside[cell])} instances, {why} ({shown})")
        bad = sum(len(names) for names in outside.values())
        print(f"check_approved: FAIL, {bad} of {total} instances in {args.netlist} are outside the approved list")
        return 1

    print(f"check_approved: PASS, {total} instances of {len(counts)} cells in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
