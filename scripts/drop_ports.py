#!/usr/bin/env python3
"""Copy of a gate netlist whose top has lost some output ports, which become plain wires."""

import argparse
import re
import sys
from pathlib import Path


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port of the top, whole")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        print(f"drop_ports: no module {args.top} with a port list in {args.netlist}", file=sys.stderr)
        return 1
    end = text.find("endmodule", header.end())
    if end < 0:
        print(f"drop_ports: module {args.top} has no end", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    for port in args.port:
        if port not in names:
            print(f"drop_ports: {args.top} has no port {port}", file=sys.stderr)
            return 1
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.MULTILINE)
        # a port that also has its own wire declaration only loses the output line
        wire = re.compile(rf"^\s*wire(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.MULTILINE)
        if wire.search(body):
            body, found = declaration.subn("", body)
        else:
            body, found = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(3) or ''} {port};", body)
        if found != 1:
            print(f"drop_ports: {port} of {args.top} is not declared once as an output", file=sys.stderr)
            return 1

    ports = ",\n    ".join(names)
    result = text[:header.start()] + f"module {args.top}(\n    {ports});" + body + text[end:]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
