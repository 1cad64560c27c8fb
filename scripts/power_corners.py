#!/usr/bin/env python3
"""Workload power of each level at each corner, from sign-off's run folders.

Each level is timed at each corner in a session of its own, from the run's
routed netlist and that corner's parasitics, with the workload's activity
that the run recorded. The top counts each partition at the partition's own
result for the same corner.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PARTITION = "tpg_partition"
TOP = "laholm_tpg"

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')
ACTIVITY_END = "foreach {objects setter}"
NOMINAL = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)\s*;", re.M)


class Failure(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {what} {path} ({error.strerror})")


def read_activity(path, out):
    """Pin activity of a run as name, density (1/s) and duty, one a line."""
    rows = []
    ended = False
    for number, line in enumerate(read_text(path, "activity").splitlines(), 1):
        if ended:
            continue
        if line.startswith(ACTIVITY_END):
            ended = True
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Failure(f"{path} line {number}: cannot read {line[:60]!r}")
        try:
            density = float(match.group("density"))
            duty = float(match.group("duty"))
        except ValueError:
            raise Failure(f"{path} line {number}: cannot read {line[:60]!r}")
        if density < 0.0 or not 0.0 <= duty <= 1.0:
            raise Failure(f"{path} line {number}: density {density} or duty {duty} out of range")
        rows.append(f"{match.group('name').replace(chr(92), '')}\t{density!r}\t{duty!r}\n")
    if not rows:
        raise Failure(f"{path}: no activity")
    if not ended:
        raise Failure(f"{path}: ends before its annotation loop, so it may be cut short")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("".join(rows))
    return len(rows)


def read_report(run):
    """Sign-off's power figure of a run and its notes on the activity."""
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path, "report"))
        power = float(report["figures"]["power_mw"])
        notes = report.get("checks", {}).get("power", {}).get("notes", [])
        return power, [note for note in notes if "activity" in note]
    except (json.JSONDecodeError, KeyError, TypeError, ValueError, AttributeError) as error:
        raise Failure(f"{path}: no power_mw ({error})")


def nominal(path):
    found = dict(NOMINAL.findall(read_text(path, "Liberty")))
    if set(found) != {"voltage", "temperature"}:
        raise Failure(f"{path}: no nom_voltage or nom_temperature")
    return float(found["voltage"]), float(found["temperature"])


def pairs(values, what):
    result = {}
    for value in values:
        if "=" not in value:
            raise Failure(f"{what} {value!r} is not CORNER=PATH")
        corner, path = value.split("=", 1)
        result.setdefault(corner, []).append(path)
    return result


def read_power(path):
    try:
        return json.loads(read_text(path, "power report"))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")


def session(args, level, corner, libraries, sdc, run, activity, folder):
    output = folder / f"{level}.{corner}.txt"
    for stale in (output, Path(f"{output}.design.json"), Path(f"{output}.blocks.json")):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ, LEVEL=level, CORNER=corner, LIBERTY=" ".join(libraries), LEFS=" ".join(args.lef),
                       NETLIST=str(Path(run) / "layout" / "final.v"),
                       SPEF=str(Path(run) / "parasitics" / f"{corner}.spef"), SDC=sdc, ACTIVITY=str(activity),
                       BLOCK=PARTITION if level == TOP else "", OUTPUT=str(output))
    log = folder / f"{level}.{corner}.log"
    command = shlex.split(args.timer) + [args.tcl]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    failures = [line for line in text.splitlines() if line.startswith("FAIL ")]
    if failures:
        raise Failure(failures[0].split(": ", 1)[-1] + f" ({log})")
    if status != 0 or not output.exists():
        raise Failure(f"the {level} {corner} session ended with {status} and wrote no result ({log})")

    counts = {}
    missing = []
    for number, line in enumerate(output.read_text().splitlines(), 1):
        key, _, value = line.partition("\t")
        if key == "unannotated_pin":
            missing.append(value)
        elif key == "unused_name":
            continue
        elif key in ("annotated", "unannotated", "unused", "blocks") and value.isdigit():
            counts[key] = int(value)
        else:
            raise Failure(f"{output} line {number}: cannot read {line!r}")
    if counts.get("unannotated", 1):
        raise Failure(f"{level} {corner}: {counts.get('unannotated')} pins have no activity, "
                      f"first {missing[0] if missing else '?'}")
    if not counts.get("annotated"):
        raise Failure(f"{level} {corner}: no pin got activity")

    design = read_power(f"{output}.design.json")
    try:
        total = {part: float(design["Total"][part]) * 1e3 for part in ("internal", "switching", "leakage", "total")}
        groups = {name: float(values["total"]) * 1e3 for name, values in design.items() if name != "Total"}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{output}.design.json: no Total ({error})")
    blocks = []
    if counts.get("blocks"):
        blocks = read_power(f"{output}.blocks.json")
        if len(blocks) != counts["blocks"]:
            raise Failure(f"{output}.blocks.json: {len(blocks)} blocks, the session found {counts['blocks']}")
    block_mw = {part: sum(float(block[part]) for block in blocks) * 1e3
                for part in ("internal", "switching", "leakage", "total")}
    own = {part: total[part] - block_mw[part] for part in total}
    return {"own": own, "groups": groups, "blocks": len(blocks), "block_views_mw": block_mw["total"],
            "annotated": counts["annotated"], "unused": counts.get("unused", 0), "log": str(log)}


def estimate_reasons(corner, typical, libraries, stdcell):
    """Why a corner's figure is an estimate, from what its inputs are."""
    reasons = []
    if corner != typical:
        reasons.append("the workload's activity was recorded once, at the typical corner, and is used as it is")
    voltage, _ = nominal(stdcell)
    for path in libraries:
        if path == stdcell:
            continue
        if nominal(path)[0] != voltage:
            reasons.append(f"{Path(path).name} is characterized at {nominal(path)[0]} V")
    return reasons


def simple_table(header, body):
    columns = list(zip(*([header] + body)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if position == 0 else cell.rjust(width)
                         for position, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(cells) for cells in body] + [rule]


def render(result):
    corners = result["corners"]
    header = ["Level"] + corners + [f"Sign-off, {result['typical']}"]
    body = []
    for row in result["rows"]:
        cells = [row["label"]]
        for corner in corners:
            value = row["mw"].get(corner)
            mark = " *" if value is not None and result["estimate"][corner] else ""
            cells.append(f"{value:.2f}{mark}" if value is not None else "")
        cells.append(f"{row['signoff_mw']:.2f}" if row.get("signoff_mw") is not None else "")
        body.append(cells)

    out = [".. Written by scripts/power_corners.py from sign-off's run folders; do not edit.", ""]
    out.append(".. table:: Workload power by corner (mW)")
    out.append("")
    out += ["   " + line for line in simple_table(header, body)]
    out.append("")
    notes = []
    for corner in corners:
        if result["estimate"][corner]:
            notes.append(f"\\* Estimate at {corner}: " + "; ".join(result["estimate"][corner]) + ".")
    for row in result["rows"]:
        if row.get("signoff_mw") is not None and result["typical"] in row["mw"]:
            change = 100 * (row["mw"][result["typical"]] - row["signoff_mw"]) / row["signoff_mw"]
            notes.append(f"{row['label']} at {result['typical']} is {change:+.2f} % against sign-off's power_mw "
                         f"({row['signoff_mw']:.3f} mW, {row['run']}).")
    for level, figures in result["levels"].items():
        for note in figures.get("activity_notes", []):
            notes.append(f"Sign-off's note on the activity of {level}: {note}.")
    if result.get("partition_count"):
        notes.append(f"The top counts each of its {result['partition_count']} {PARTITION} instances at the "
                     f"partition's own figure for the same corner.")
    out += [note + "\n" for note in notes]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-run", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--top-run", help="the top's sign-off run folder; without it only the partition")
    parser.add_argument("--partition-sdc", required=True, help="functional constraints of the partition")
    parser.add_argument("--top-sdc", help="functional constraints of the top")
    parser.add_argument("--corner", action="append", required=True, help="corner, in table order")
    parser.add_argument("--typical", default="typ_1p20V_25C", help="the corner that sign-off measures power at")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=Liberty; the standard cells first")
    parser.add_argument("--block-liberty", action="append", default=[], help="CORNER=the partition's view")
    parser.add_argument("--lef", action="append", default=[], help="LEF views for linking")
    parser.add_argument("--timer", required=True, help="command line of the timing session")
    parser.add_argument("--tcl", default=str(Path(__file__).with_suffix(".tcl")), help="the session's script")
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="largest share by which the typical figure may differ from sign-off's")
    parser.add_argument("--out", required=True, help="folder for the sessions, the table and the JSON")
    args = parser.parse_args()

    try:
        out = Path(args.out)
        sessions = out / "sessions"
        sessions.mkdir(parents=True, exist_ok=True)
        levels = [(PARTITION, args.partition_run, args.partition_sdc)]
        if args.top_run:
            if not args.top_sdc:
                raise Failure("--top-run needs --top-sdc")
            levels.append((TOP, args.top_run, args.top_sdc))

        libraries = pairs(args.liberty, "--liberty")
        views = pairs(args.block_liberty, "--block-liberty")
        for corner in args.corner:
            if corner not in libraries:
                raise Failure(f"no Liberty for {corner}")
            if args.top_run and corner not in views:
                raise Failure(f"no partition view for {corner}")
        if args.typical not in args.corner:
            raise Failure(f"the typical corner {args.typical} is not among the corners")

        # activity, and every input before any session starts
        activities = {}
        for level, run, sdc in levels:
            activities[level] = out / level / "activity.tsv"
            count = read_activity(Path(run) / "activity" / "activity.tcl", activities[level])
            print(f"power corners {level}: {count} pins of activity from {run}")
            needed = [Path(run) / "layout" / "final.v", Path(sdc)]
            needed += [Path(run) / "parasitics" / f"{corner}.spef" for corner in args.corner]
            needed += [Path(path) for path in args.lef + sum(libraries.values(), []) + sum(views.values(), [])]
            for path in needed:
                if not path.is_file():
                    raise Failure(f"{path} is missing")

        result = {"corners": args.corner, "typical": args.typical, "rows": [], "levels": {}, "estimate": {},
                  "timer": args.timer}
        for corner in args.corner:
            result["estimate"][corner] = estimate_reasons(corner, args.typical, libraries[corner],
                                                          libraries[corner][0])

        for level, run, sdc in levels:
            signoff_mw, activity_notes = read_report(run)
            result["levels"][level] = {"run": str(run), "signoff_mw": signoff_mw, "activity_notes": activity_notes,
                                       "corners": {}}
            for corner in args.corner:
                session_libraries = libraries[corner] + (views[corner] if level == TOP else [])
                figures = session(args, level, corner, session_libraries, sdc, run, activities[level], sessions)
                result["levels"][level]["corners"][corner] = figures
                print(f"power corners {level} {corner}: {figures['own']['total']:.3f} mW of its own cells "
                      f"and SRAMs, {figures['annotated']} pins annotated")

        partition = result["levels"][PARTITION]
        result["rows"].append({"label": PARTITION, "run": partition["run"], "signoff_mw": partition["signoff_mw"],
                               "mw": {corner: partition["corners"][corner]["own"]["total"] for corner in args.corner}})
        if TOP in result["levels"]:
            top = result["levels"][TOP]
            count = {top["corners"][corner]["blocks"] for corner in args.corner}
            if len(count) != 1 or not count.pop():
                raise Failure(f"the top's sessions found no partitions or differing counts")
            result["partition_count"] = top["corners"][args.corner[0]]["blocks"]
            result["rows"].append({"label": f"{TOP}, own cells and SRAMs",
                                   "mw": {corner: top["corners"][corner]["own"]["total"] for corner in args.corner}})
            result["rows"].append({"label": f"{TOP} with its partitions", "run": top["run"],
                                   "signoff_mw": top["signoff_mw"],
                                   "mw": {corner: top["corners"][corner]["own"]["total"]
                                          + result["partition_count"] * partition["corners"][corner]["own"]["total"]
                                          for corner in args.corner}})

        (out / "power_corners.rst").write_text(render(result))
        (out / "power_corners.json").write_text(json.dumps(result, indent=1) + "\n")
        print(render(result), end="")

        failures = []
        for row in result["rows"]:
            if row.get("signoff_mw") is None:
                continue
            figure = row["mw"][args.typical]
            change = (figure - row["signoff_mw"]) / row["signoff_mw"]
            if abs(change) > args.tolerance:
                failures.append(f"{row['label']} at {args.typical} is {figure:.3f} mW, {100 * change:+.2f} % "
                                f"against sign-off's {row['signoff_mw']:.3f} mW (limit {100 * args.tolerance:.1f} %)")
        for failure in failures:
            print(f"FAIL power corners: {failure}", file=sys.stderr)
        return 1 if failures else 0
    except Failure as failure:
        print(f"FAIL power corners: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
