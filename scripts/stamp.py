#!/usr/bin/env python3
"""Content stamp of a build step: rewritten only when a hash of its inputs changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path: Path) -> str:
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path, help="files, or folders taken whole")
    parser.add_argument("--text", action="append", default=[], help="settings that count as input")
    args = parser.parse_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()} {text}" for text in args.text]
    for path in args.inputs:
        if path.is_dir():
            files = sorted(p for p in path.rglob("*") if p.is_file())
            if not files:
                print(f"stamp: {path} is empty", file=sys.stderr)
                return 1
        elif path.is_file():
            files = [path]
        else:
            print(f"stamp: no input {path}", file=sys.stderr)
            return 1
        lines += [f"file {digest(file)} {file}" for file in files]

    content = "\n".join(lines) + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == content:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)
    print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
