#!/usr/bin/env python3
"""Summary of the reset assertion sessions, one log a level."""

import argparse
import re
import sys

NUMBER = r"-?[0-9]+\.[0-9]+"
HELD_KINDS = ("sram-pin", "clock-gate-enable", "output-port")
PATH = (rf"({NUMBER}|-) ns, arrival ({NUMBER}) ns, required ({NUMBER}|-) ns, capture (\S+), "
        r"from (\S+) \((\S+)\), clear arc (\S+) -> (\S+) \((\S+)\), to (\S+)")


class LogError(Exception):
    """One or more faults of a session log."""

    def __init__(self, *messages):
        super().__init__(*messages)
        self.messages = list(messages)


def read_log(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: {error.strerror}") from error


def session(path, level):
    """Sections of one session log, every line after its header read."""
    lines = read_log(path)
    header = re.compile(r"^reset assertion (\S+ func \S+): (\d+) reset_stage copies, (\d+) clear pins$")
    starts = [index for index, line in enumerate(lines) if header.match(line)]
    if not starts:
        failures = [line for line in lines if "FAIL reset assertion" in line]
        raise LogError(f"{path}: no header line" + (f" ({failures[0]})" if failures else ""))
    if len(starts) > 1:
        raise LogError(f"{path}: {len(starts)} header lines")
    name, copies, clear_pins = header.match(lines[starts[0]]).groups()
    if name.split()[0] != level:
        raise LogError(f"{path}: a session of {name}, not of {level}")
    escaped = re.escape(name)

    sections = {
        "limits": re.compile(rf"^limits {escaped}: min slack ({NUMBER}) ns; (.+)$"),
        "arcs": re.compile(rf"^arcs {escaped}: (enabled|not enabled), sta_preset_clear_arcs_enabled (\S+), "
                           r"(\d+) paths through a clear-to-output arc, (\d+) before enabling$"),
        "excluded": re.compile(rf"^excluded {escaped}: (\d+) paths end at a clear pin$"),
        "copies": re.compile(rf"^copies {escaped}: (\d+)$"),
        "endpoint kinds": re.compile(rf"^endpoint kinds {escaped}: (\d+)$"),
        "worst other": re.compile(rf"^worst other {escaped}: (\d+)$"),
    }
    for kind in HELD_KINDS:
        sections[f"worst {kind}"] = re.compile(rf"^worst {kind} {escaped}: (\d+)$")
    rows = {
        "copies": re.compile(rf"^  copy (\S+) clock (\S+): (\d+) clear pins on its tree, (\d+) endpoints through "
                             rf"clear arcs, worst ({NUMBER}|-) ns$"),
        "endpoint kinds": re.compile(rf"^  (\S+) +(\d+) +(\d+|-) +({NUMBER}|-) +(\d+|-) +(\d+) +(\d+)$"),
        "worst other": re.compile(rf"^  (\S+): {PATH}$"),
    }
    for kind in HELD_KINDS:
        rows[f"worst {kind}"] = re.compile(rf"^  {PATH}$")
    kinds_title = re.compile(r"^  kind +endpoints +at level +worst \(ns\) +under +untimed +late edge$")
    fail_line = re.compile(rf"^(Error: .*)?FAIL reset assertion {escaped}: .+$")
    verdict = f"reset assertion {name}: PASS"

    found = {}
    failures = []
    problems = []
    unread = []
    passed = 0
    current = None
    for number, line in enumerate(lines[starts[0] + 1:], start=starts[0] + 2):
        if current == "endpoint kinds" and not found[current]["rows"] and not found[current].get("title"):
            found[current]["title"] = True
            if kinds_title.match(line):
                continue
            problems.append(f"line {number}: the endpoint kinds section has no title line")
        if current and line.startswith("  "):
            match = rows[current].match(line)
            if match:
                found[current]["rows"].append(match.groups())
            else:
                unread.append((number, line))
            continue
        current = None
        for section, pattern in sections.items():
            match = pattern.match(line)
            if match:
                if section in found:
                    problems.append(f"line {number}: a second {section} line")
                found[section] = {"groups": match.groups(), "rows": []}
                current = section if section in rows else None
                break
        else:
            if fail_line.match(line):
                if not line.startswith("Error: "):
                    failures.append(line)
            elif line == verdict:
                passed += 1
            else:
                unread.append((number, line))
    if unread:
        number, line = unread[0]
        more = f" and {len(unread) - 1} more" if len(unread) > 1 else ""
        problems.append(f"line {number} not understood: '{line}'{more}")

    for section in sections:
        if section not in found:
            problems.append(f"no {section} line")
    if problems:
        raise LogError(*(f"{path}: {problem}" for problem in problems))

    counts = {"copies": int(copies), "endpoint kinds": int(found["endpoint kinds"]["groups"][0]),
              "worst other": int(found["worst other"]["groups"][0])}
    for kind in HELD_KINDS:
        counts[f"worst {kind}"] = min(10, int(found[f"worst {kind}"]["groups"][0]))
    for section, count in counts.items():
        if len(found[section]["rows"]) != count:
            raise LogError(f"{path}: {len(found[section]['rows'])} {section} rows of {count}")
    if int(found["copies"]["groups"][0]) != int(copies):
        raise LogError(f"{path}: {found['copies']['groups'][0]} copies listed of {copies}")
    kinds = {row[0]: row for row in found["endpoint kinds"]["rows"]}
    for kind in HELD_KINDS:
        if kind not in kinds:
            raise LogError(f"{path}: no {kind} row")
        if int(kinds[kind][1]) != int(found[f"worst {kind}"]["groups"][0]):
            raise LogError(f"{path}: {kind} has {kinds[kind][1]} endpoints, its worst section "
                           f"{found[f'worst {kind}']['groups'][0]}")
    if failures and passed:
        raise LogError(f"{path}: both FAIL and PASS")
    if not failures and passed != 1:
        raise LogError(f"{path}: no verdict")
    return {"name": name, "path": path, "clear_pins": int(clear_pins), "found": found, "kinds": kinds,
            "failures": failures}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True, metavar="LEVEL=PATH")
    parser.add_argument("--min-slack", type=float, required=True)
    arguments = parser.parse_args()

    failures = []
    results = []
    for item in arguments.log:
        level, _, path = item.partition("=")
        try:
            results.append((level, session(path, level)))
        except LogError as error:
            failures.extend(f"FAIL reset assertion {level}: {message}" for message in error.messages)

    print("reset assertion")
    print(f"  {'level':<10} {'endpoint kind':<24} {'worst (ns)':>10} {'count':>7} {'at level':>9}  result")
    for level, result in results:
        def fail(text):
            failures.append(f"FAIL reset assertion {level}: {result['path']}: {text}")

        limit, _ = result["found"]["limits"]["groups"]
        if abs(float(limit) - arguments.min_slack) > 5e-4:
            fail(f"the session's min slack {limit} ns is not {arguments.min_slack:.3f} ns")
        state, variable, paths, before = result["found"]["arcs"]["groups"]
        if state != "enabled" or variable != "1" or int(paths) == 0:
            fail(f"preset/clear arcs not enabled (sta_preset_clear_arcs_enabled {variable}, "
                 f"{paths} paths through a clear-to-output arc)")
        for kind, row in result["kinds"].items():
            _, count, at_level, worst, under, untimed, late = row
            if kind in HELD_KINDS:
                good = (worst == "-" or float(worst) >= arguments.min_slack) and under == "0" \
                    and untimed == "0" and late == "0"
                verdict = "PASS" if good else "FAIL"
                if not good:
                    fail(f"{kind} worst {worst} ns, {under} under {arguments.min_slack:.3f} ns, "
                         f"{untimed} untimed, {late} after the next edge")
            else:
                verdict = "listed"
            print(f"  {level:<10} {kind:<24} {worst:>10} {count:>7} {at_level:>9}  {verdict}")
    for level, result in results:
        found = result["found"]
        _, _, paths, before = found["arcs"]["groups"]
        excluded, = found["excluded"]["groups"]
        print(f"  {level}: {len(found['copies']['rows'])} reset_stage copies, {result['clear_pins']} clear pins, "
              f"{paths} paths through a clear-to-output arc ({before} before enabling), {excluded} of them ending "
              f"at a clear pin")
        for kind in HELD_KINDS:
            path_rows = found[f"worst {kind}"]["rows"]
            if not path_rows:
                print(f"    worst {kind}: none reached")
                continue
            slack, _, _, capture, copy, clock, clear, output, cell, end = path_rows[0]
            print(f"    worst {kind}: {slack} ns from {copy} ({clock}) through {clear} -> {output} ({cell}) "
                  f"to {end}, capture {capture}")
    # The flat session holds the top's copies and each partition's.
    copies = {level: len(result["found"]["copies"]["rows"]) for level, result in results}
    if all(level in copies for level in ("partition", "top", "flat")):
        expected = copies["top"] + 4 * copies["partition"]
        if copies["flat"] != expected:
            failures.append(f"FAIL reset assertion flat: {copies['flat']} reset_stage copies, where the top and four "
                            f"partitions have {expected}")
    for _, result in results:
        for line in result["failures"]:
            print(line)
    for line in failures:
        print(line)
    if failures or any(result["failures"] for _, result in results):
        return 1
    print("reset assertion: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
