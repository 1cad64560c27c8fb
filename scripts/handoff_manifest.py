#!/usr/bin/env python3
"""Manifest of the hand-off folder: commit, sign-off version and verdicts,
and the size and SHA-256 of every file."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path: Path) -> str:
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def verdict_of(level: str, report: Path, sources: list[Path]) -> tuple[str, bool]:
    """The verdict line for a level, and whether it signs off this layout."""
    if not report.is_file():
        return f"{level}: no sign-off report in this build ({report})", False
    try:
        data = json.loads(report.read_text())
        verdict = data["verdict"]
        inputs = data["inputs"]
        version = data["version"]
    except (OSError, ValueError, KeyError) as error:
        return f"{level}: sign-off report {report} not read ({error})", False

    line = f"{level}: SIGNOFF {verdict} {data.get('name', level)} (signoff {version}, {report})"
    stale = [str(source) for source in sources if inputs.get(str(source)) != digest(source)]
    if stale:
        return f"{line}, but of another layout than {', '.join(stale)}", False
    if data.get("not_run"):
        return f"{line}, with checks not run: {', '.join(map(str, data['not_run']))}", False
    return line, verdict == "PASS"


def changed_masks(report: Path):
    """The layers that a metal-only change alters, from the layer comparison's
    report, which must pass and name only metal and via layers."""
    try:
        text = report.read_text().splitlines()
    except OSError as error:
        return [], f"layer report {report} not read ({error})"
    masks = []
    for line in text:
        words = line.split()
        if len(words) >= 3 and "/" in words[1] and words[2] in ("metal", "via", "base"):
            masks.append((words[0], words[1], words[2]))
    if not any(line.startswith("gds layers:") and "every one metal or via" in line for line in text):
        return [], f"layer report {report} does not pass"
    if not masks or any(kind == "base" for _, _, kind in masks):
        return [], f"layer report {report} lists no changed layer or a base layer"
    return masks, None


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--signoff-version", required=True)
    parser.add_argument("--level", action="append", default=[], metavar="NAME=REPORT",
                        help="a level and its last sign-off report")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=FILE",
                        help="a layout file of the level that its report must have judged")
    parser.add_argument("--masks", type=Path,
                        help="the layer comparison's report of a metal-only change, whose changed masks are named")
    parser.add_argument("--allow-unsigned", action="store_true",
                        help="write the manifest even without a passing sign-off of this layout")
    args = parser.parse_args()

    files = sorted(path for path in args.handoff.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    empty = [path for path in files if path.stat().st_size == 0]
    for path in empty:
        print(f"FAIL hand-off: {path} is empty")
    if not files:
        print(f"FAIL hand-off: {args.handoff} holds no files")
        return 1

    sources: dict[str, list[Path]] = {}
    for entry in args.source:
        level, path = entry.split("=", 1)
        sources.setdefault(level, []).append(Path(path))

    verdicts = []
    signed = True
    for entry in args.level:
        level, report = entry.split("=", 1)
        line, passed = verdict_of(level, Path(report), sources.get(level, []))
        verdicts.append(line)
        signed = signed and passed

    lines = ["Laholm-TPG hand-off", "", f"commit {args.commit}", f"sign-off command: {args.signoff_version}", ""]
    lines += ["sign-off verdicts of the last run in this build:"] + [f"  {line}" for line in verdicts]
    if args.masks:
        masks, failure = changed_masks(args.masks)
        if failure:
            print(f"FAIL hand-off: {failure}")
            return 1
        lines += ["", f"masks that change from the released layout ({len(masks)}, {args.masks.name}):"]
        lines += [f"  {name} {layer} ({kind})" for name, layer, kind in masks]
    if not signed:
        lines.append("  This layout is not signed off by a passing run.")
    if (args.handoff / "README.rst").is_file():
        lines += ["", "Parasitics by corner, modes of the views and the file formats are in README.rst."]
    lines += ["", "files (bytes, SHA-256, path):"]
    for path in files:
        lines.append(f"  {path.stat().st_size:>10} {digest(path)} {path.relative_to(args.handoff)}")

    (args.handoff / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    for line in verdicts:
        print(f"hand-off: {line}")
    print(f"hand-off: {len(files)} files in {args.handoff}/MANIFEST.txt")

    if empty:
        return 1
    if not signed and not args.allow_unsigned:
        print("FAIL hand-off: the layout has no passing sign-off in this build "
              "(HANDOFF_UNSIGNED=1 writes the folder anyway)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
