#!/usr/bin/env python3
"""Compares two abstracts of one block: size, origin, pins with their shapes, and the outline's
OVERLAP shapes must be equal; obstructions and the pins' antenna areas, which follow the
internal wiring, may differ."""

import argparse
import re
import sys
from pathlib import Path


def read(path):
    """Everything of each MACRO but its OBS section, as comparable lines."""
    text = Path(path).read_text().splitlines()
    macros = {}
    name = None
    skip = False
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = []
            continue
        if name is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
            continue
        if words[0] == "OBS":
            skip = True
            continue
        if skip:
            if words == ["END"]:
                skip = False
            continue
        if words[0].startswith("ANTENNA"):
            continue
        macros[name].append(" ".join(words))
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()

    released = read(args.released)
    changed = read(args.changed)
    if not released or not changed:
        print("FAIL lef pins: a LEF holds no MACRO")
        return 1
    failures = []
    for name in sorted(set(released) | set(changed)):
        if name not in released or name not in changed:
            failures.append(f"MACRO {name} is in one abstract only")
            continue
        old, new = released[name], changed[name]
        if old != new:
            for index, (a, b) in enumerate(zip(old, new)):
                if a != b:
                    failures.append(f"MACRO {name}, line {index + 1} outside OBS: '{a}' became '{b}'")
                    break
            else:
                failures.append(f"MACRO {name}: {len(old)} lines outside OBS became {len(new)}")
    for failure in failures:
        print(f"FAIL lef pins: {failure}")
    if failures:
        return 1
    pins = sum(1 for line in released[next(iter(released))] if re.match(r"PIN ", line))
    print(f"lef pins: {', '.join(sorted(released))}: size, origin, {pins} pins with their shapes and the "
          f"OVERLAP outline equal; obstructions and antenna areas not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
