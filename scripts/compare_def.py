#!/usr/bin/env python3
"""A later DEF of one level against a reference DEF of the same level. The
later one may lack filler components and may add a FILLS section, and every
other line must be the same byte for byte."""

import argparse
import fnmatch
import re
import sys

BLOCKS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
          "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
          "SCANCHAINS", "GROUPS", "BEGINEXT"}
LINE_GROUPS = {"ROW": "ROWS", "TRACKS": "TRACKS", "GCELLGRID": "GCELLGRID", "DIEAREA": "DIEAREA"}
HEADER = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
          "HISTORY"}
COUNT = re.compile(rb"^(\s*COMPONENTS\s+)(\d+)(\s*;\s*)$")

# Differing lines printed for a section
SHOWN = 5


class Unread(ValueError):
    pass


def sections(path):
    """(name, first line number, lines) of each part of the DEF, in order."""
    name = None
    first = 0
    lines = []
    with open(path, "rb") as data:
        number = 0
        for line in data:
            number += 1
            words = line.split(None, 2)
            keyword = words[0].decode(errors="replace") if words else ""
            if keyword in BLOCKS:
                if lines:
                    yield name, first, lines
                block = [line]
                start = number
                ending = [b"ENDEXT"] if keyword == "BEGINEXT" else [b"END", keyword.encode()]
                for line in data:
                    number += 1
                    block.append(line)
                    if line.split()[:len(ending)] == ending:
                        break
                else:
                    raise Unread(f"{path}: {keyword} at line {start} has no end")
                yield keyword, start, block
                name, lines = None, []
                continue
            if keyword == "END" and words[1:2] == [b"DESIGN"]:
                group = "END DESIGN"
            elif keyword in LINE_GROUPS:
                group = LINE_GROUPS[keyword]
            elif keyword in HEADER:
                group = "header"
            elif not keyword or keyword.startswith("#"):
                group = name or "header"
            else:
                group = keyword
            if group != name and lines:
                yield name, first, lines
                lines = []
            if not lines:
                name, first = group, number
            lines.append(line)
    if lines:
        yield name, first, lines


def show(line):
    return line.decode(errors="replace").rstrip("\r\n")


def compare_lines(name, reference, later):
    """Failures of a section that must be equal line by line."""
    _, reference_first, reference_lines = reference
    _, later_first, later_lines = later
    if reference_lines == later_lines:
        print(f"{name}: equal ({len(reference_lines)} line{'s' if len(reference_lines) != 1 else ''})")
        return []
    differing = [index for index in range(min(len(reference_lines), len(later_lines)))
                 if reference_lines[index] != later_lines[index]]
    failures = [f"{name}: {len(differing)} of {min(len(reference_lines), len(later_lines))} lines differ, "
                f"with {len(reference_lines)} lines in the reference and {len(later_lines)} in the later DEF"]
    for index in differing[:SHOWN]:
        failures.append(f"  reference line {reference_first + index}: {show(reference_lines[index])}")
        failures.append(f"  later line {later_first + index}: {show(later_lines[index])}")
    if len(differing) < SHOWN and len(reference_lines) != len(later_lines):
        index = min(len(reference_lines), len(later_lines))
        longer, first, which = ((reference_lines, reference_first, "reference") if len(reference_lines) > index
                                else (later_lines, later_first, "later"))
        failures.append(f"  {which} line {first + index} has no counterpart: {show(longer[index])}")
    print(f"{name}: differs")
    return failures


def components(section, which):
    """Declared count, and name -> (master, statement) in file order."""
    _, first, lines = section
    count = COUNT.match(lines[0])
    if not count:
        raise Unread(f"COMPONENTS line {first} of the {which} DEF not read: {show(lines[0])}")
    found = {}
    statement = []
    for offset, line in enumerate(lines[1:-1], 1):
        statement.append(line)
        if not line.rstrip().endswith(b";"):
            continue
        words = statement[0].split()
        if len(words) < 3 or words[0] != b"-":
            raise Unread(f"COMPONENTS line {first + offset} of the {which} DEF not read: {show(statement[0])}")
        name = words[1].decode(errors="replace")
        if name in found:
            raise Unread(f"component {name} is listed twice in the {which} DEF")
        found[name] = (words[2].decode(errors="replace"), b"".join(statement))
        statement = []
    if statement:
        raise Unread(f"COMPONENTS of the {which} DEF end inside a statement: {show(statement[0])}")
    return int(count.group(2)), count, found


def compare_components(reference, later, filler):
    failures = []
    reference_count, reference_line, reference_found = components(reference, "reference")
    later_count, later_line, later_found = components(later, "later")
    for which, count, found in (("reference", reference_count, reference_found),
                                ("later", later_count, later_found)):
        if count != len(found):
            failures.append(f"COMPONENTS: the {which} DEF declares {count} components and lists {len(found)}")
    if (reference_line.group(1), reference_line.group(3)) != (later_line.group(1), later_line.group(3)):
        failures.append("COMPONENTS: the count lines differ in more than the number")
    if reference[2][-1] != later[2][-1]:
        failures.append("COMPONENTS: the END lines differ")

    removed = [name for name in reference_found if name not in later_found]
    kept = [name for name in removed if not fnmatch.fnmatchcase(reference_found[name][0], filler)]
    added = [name for name in later_found if name not in reference_found]
    changed = [name for name in later_found
               if name in reference_found and reference_found[name][1] != later_found[name][1]]
    order = [name for name in reference_found if name in later_found]
    common = [name for name in later_found if name in reference_found]
    print(f"COMPONENTS: {len(reference_found)} in the reference, {len(later_found)} in the later DEF, "
          f"{len(removed)} removed ({len(removed) - len(kept)} of them fillers), {len(added)} added, "
          f"{len(changed)} changed")
    if kept:
        failures.append(f"COMPONENTS: {len(kept)} removed, not matching {filler}: "
                        + ", ".join(f"{name} {reference_found[name][0]}" for name in kept[:SHOWN]))
    if added:
        failures.append(f"COMPONENTS: {len(added)} added: "
                        + ", ".join(f"{name} {later_found[name][0]}" for name in added[:SHOWN]))
    for name in changed[:SHOWN]:
        failures.append(f"COMPONENTS: {name} changed")
        failures.append(f"  reference: {show(reference_found[name][1])}")
        failures.append(f"  later: {show(later_found[name][1])}")
    if len(changed) > SHOWN:
        failures.append(f"COMPONENTS: {len(changed) - SHOWN} more components changed")
    if not changed and order != common:
        index = next(index for index, (first, second) in enumerate(zip(order, common)) if first != second)
        failures.append(f"COMPONENTS: the later DEF lists {common[index]} where the reference lists {order[index]}")
    return failures


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the DEF as released")
    parser.add_argument("later", help="the DEF to compare with it")
    parser.add_argument("--filler", default="sg13g2_fill_*", help="masters that may be removed (glob)")
    args = parser.parse_args()

    failures = []
    try:
        reference_sections = sections(args.reference)
        later_sections = sections(args.later)
        while True:
            reference = next(reference_sections, None)
            later = next(later_sections, None)
            while reference is not None and reference[0] == "FILLS":
                print(f"FILLS: in the reference from line {reference[1]}, {len(reference[2])} lines, not compared")
                reference = next(reference_sections, None)
            while later is not None and later[0] == "FILLS":
                fills = sum(1 for line in later[2] if line.lstrip().startswith(b"-"))
                print(f"FILLS: in the later DEF from line {later[1]}, {fills} fills, not compared")
                later = next(later_sections, None)
            if reference is None and later is None:
                break
            if reference is None or later is None or reference[0] != later[0]:
                where = [f"{section[0]} at line {section[1]}" if section else "its end"
                         for section in (reference, later)]
                failures.append(f"the reference has {where[0]} where the later DEF has {where[1]}")
                break
            if reference[0] == "COMPONENTS":
                failures += compare_components(reference, later, args.filler)
            else:
                failures += compare_lines(reference[0], reference, later)
    except (OSError, Unread) as error:
        failures.append(str(error))

    for failure in failures:
        print(failure if failure.startswith("  ") else f"FAIL compare def: {failure}")
    if failures:
        return 1
    print("compare def: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
