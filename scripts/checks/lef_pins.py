#!/usr/bin/env python3
"""Compares two abstracts of one block: size, origin and every pin with its shapes must be equal,
and a pin may be new only where it is named as added; obstructions, the OVERLAP outline among
them, and the pins' antenna areas, which follow the internal wiring, may differ."""

import argparse
import sys
from pathlib import Path


def read(path):
    """Each MACRO's lines outside its pins and OBS, and each pin's lines, with their line numbers."""
    macros = {}
    name = None
    pin = None
    skip = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"header": [], "pins": {}}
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
        if words[0] == "PIN":
            pin = words[1]
            macros[name]["pins"][pin] = []
            continue
        if pin is not None:
            if words == ["END", pin]:
                pin = None
            else:
                macros[name]["pins"][pin].append((number, " ".join(words)))
            continue
        macros[name]["header"].append((number, " ".join(words)))
    return macros


def first_difference(name, old, new, where=""):
    for (_, a), (number, b) in zip(old, new):
        if a != b:
            return f"MACRO {name}, line {number} outside OBS: '{a}' became '{b}'{where}"
    return f"MACRO {name}: {len(old)} lines outside OBS became {len(new)}{where}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--added", action="append", default=[], metavar="PIN",
                        help="a pin that the changed abstract must add")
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
        if [line for _, line in old["header"]] != [line for _, line in new["header"]]:
            failures.append(first_difference(name, old["header"], new["header"]))
        for pin in sorted(set(old["pins"]) | set(new["pins"]) | set(args.added)):
            if pin in args.added:
                if pin in old["pins"]:
                    failures.append(f"MACRO {name}: PIN {pin} is named as added but is in the released abstract")
                if pin not in new["pins"]:
                    failures.append(f"MACRO {name}: PIN {pin} is named as added but is not in the changed abstract")
            elif pin not in new["pins"]:
                failures.append(f"MACRO {name}: PIN {pin} is not in the changed abstract")
            elif pin not in old["pins"]:
                failures.append(f"MACRO {name}: PIN {pin} is new and not named as added")
            elif [line for _, line in old["pins"][pin]] != [line for _, line in new["pins"][pin]]:
                failures.append(first_difference(name, old["pins"][pin], new["pins"][pin], f" (PIN {pin})"))
    for failure in failures:
        print(f"FAIL lef pins: {failure}")
    if failures:
        return 1
    kept = len(released[next(iter(released))]["pins"])
    added = f", {len(args.added)} added: {' '.join(args.added)}" if args.added else ""
    print(f"lef pins: {', '.join(sorted(released))}: size, origin and {kept} pins with their shapes equal{added}; "
          f"obstructions, the OVERLAP outline among them, and antenna areas not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
