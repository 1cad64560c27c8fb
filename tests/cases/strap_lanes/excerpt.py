#!/usr/bin/env python3
"""Writes the strap lane case from a routed top-level DEF: its header, the die
area, the vias and copies of the block, and the special wiring on one layer."""

import argparse
import hashlib
import re
import sys

WIRING = re.compile(r"^\s*(\+ ROUTED|NEW) (\S+) (\d+) (.*?)\s*(;)?\s*$")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


class ExcerptError(Exception):
    pass


def section_lines(lines, name):
    for line in lines:
        if line.split()[:2] == ["END", name]:
            return
        yield line
    raise ExcerptError(f"{name} has no END line")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.rstrip("\n"))
        if line.rstrip().endswith(";"):
            yield text
            text = []
    if text:
        raise ExcerptError(f"statement not ended: {text[0].strip()}")


def via_layers(statement):
    text = " ".join(statement)
    found = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
    if layers:
        found.update(layers.groups())
    return found


def special_net(statement, layer, vias):
    """The net's header and its wiring on the layer, as one statement."""
    head = statement[0].rstrip(" ;")
    if not head.lstrip().startswith("- ") or WIRING.match(head):
        raise ExcerptError(f"net header not read: {head.strip()}")
    kept = []
    for line in statement[1:]:
        match = WIRING.match(line)
        if not match:
            if line.lstrip().startswith("+ ") and not re.match(r"\s*\+ (FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\b", line):
                kept.append(line.rstrip(" ;"))
                continue
            raise ExcerptError(f"special wiring not read: {line.strip()}")
        wiring_layer, rest = match.group(2), match.group(4)
        words = rest.split()
        if wiring_layer == layer or (words and words[-1] in vias):
            kept.append(f"      NEW {wiring_layer} {match.group(3)} {rest}")
    wiring = [index for index, line in enumerate(kept) if line.startswith("      NEW ")]
    if wiring:
        kept[wiring[0]] = kept[wiring[0]].replace("      NEW ", "      + ROUTED ", 1)
    lines = [head] + kept
    lines[-1] += " ;"
    return lines, len(wiring)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the case's first line")
    parser.add_argument("--block", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    digest = hashlib.sha256()
    with open(args.def_file, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)

    header = []
    vias = {}
    copies = []
    nets = []
    wires = 0
    with open(args.def_file) as text:
        lines = iter(text)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in HEADER:
                header.append(line.rstrip("\n"))
            elif words[0] == "VIAS":
                for statement in statements(section_lines(lines, "VIAS")):
                    if args.layer in via_layers(statement):
                        vias[statement[0].split()[1]] = statement
            elif words[0] == "COMPONENTS":
                for line in section_lines(lines, "COMPONENTS"):
                    if line.split()[2:3] == [args.block]:
                        if not line.rstrip().endswith(";"):
                            raise ExcerptError(f"component on more than one line: {line.strip()}")
                        copies.append(line.rstrip("\n"))
            elif words[0] == "SPECIALNETS":
                for statement in statements(section_lines(lines, "SPECIALNETS")):
                    net, count = special_net(statement, args.layer, vias)
                    nets.append(net)
                    wires += count
    if not copies or not wires:
        raise ExcerptError(f"{len(copies)} copies of {args.block} and {wires} wiring lines found")

    with open(args.out, "w") as out:
        out.write(f"# Written by excerpt.py from {args.source} (sha256 {digest.hexdigest()[:16]}), keeping\n"
                  f"# the header, the copies of {args.block} and the special wiring on {args.layer}.\n")
        out.write("\n".join(header) + "\n")
        out.write(f"VIAS {len(vias)} ;\n")
        out.write("".join(line + "\n" for statement in vias.values() for line in statement))
        out.write(f"END VIAS\nCOMPONENTS {len(copies)} ;\n")
        out.write("".join(line + "\n" for line in copies))
        out.write(f"END COMPONENTS\nSPECIALNETS {len(nets)} ;\n")
        out.write("".join(line + "\n" for net in nets for line in net))
        out.write("END SPECIALNETS\nEND DESIGN\n")
    print(f"excerpt: {len(vias)} vias, {len(copies)} copies of {args.block}, {wires} wiring lines of "
          f"{len(nets)} special nets written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ExcerptError) as error:
        print(f"excerpt: {error}")
        sys.exit(1)
