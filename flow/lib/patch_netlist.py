#!/usr/bin/env python3
"""Writes a synthesized patch module as a Tcl description for the ECO stage."""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w\\\[\]$.]+)\s*;")
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\(\s*(.*?)\s*\)\s*,?\s*$")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        sys.exit(f"patch_netlist: name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def parse(path, top):
    inputs, outputs, cells = [], [], []
    in_module = False
    cell = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("module "):
            in_module = line.split()[1].split("(")[0] == top
            continue
        if not in_module:
            continue
        if line.startswith("endmodule"):
            break
        if cell is not None:
            if line.strip() == ");":
                cells.append(cell)
                cell = None
                continue
            match = PIN.match(line)
            if not match:
                sys.exit(f"patch_netlist: {path}:{number}: unread pin line {line.strip()!r}")
            net = plain(match.group(2))
            if not net or "'" in net or "{" in net:
                sys.exit(f"patch_netlist: {path}:{number}: pin {match.group(1)} on {net!r} is not a plain net")
            cell[2].append((match.group(1), net))
            continue
        match = PORT.match(line)
        if match:
            name = plain(match.group(5))
            bits = [name]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            (inputs if match.group(1) == "input" else outputs).extend(bits)
            continue
        match = CELL.match(line)
        if match:
            cell = (match.group(1), plain(match.group(2)), [])
            continue
        stripped = line.strip()
        if stripped.startswith("assign"):
            sys.exit(f"patch_netlist: {path}:{number}: assign statements are not handled")
        if stripped and not stripped.startswith(("wire", "/*", "//", "input", "output")) and not stripped.endswith(");"):
            sys.exit(f"patch_netlist: {path}:{number}: unread line {stripped!r}")
    if cell is not None or not cells:
        sys.exit(f"patch_netlist: {path}: module {top} not read whole")
    return inputs, outputs, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs, outputs, cells = parse(args.netlist, args.top)
    lines = [f"# {args.top}, written by flow/lib/patch_netlist.py from {args.netlist}"]
    lines.append("set patch_inputs {" + " ".join(tcl_word(bit) for bit in inputs) + "}")
    lines.append("set patch_outputs {" + " ".join(tcl_word(bit) for bit in outputs) + "}")
    lines.append("set patch_cells {")
    for master, name, pins in cells:
        pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
        lines.append(f"  {{{master} {tcl_word(name)} {{{pairs}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"patch_netlist: {len(cells)} cells, {len(inputs)} input bits, {len(outputs)} output bits")


if __name__ == "__main__":
    main()
