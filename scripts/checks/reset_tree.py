#!/usr/bin/env python3
"""Summary of one level's reset-tree sessions, from their logs."""

import argparse
import re
import sys

NUMBER = r"(-?[0-9.]+|-)"


def read_log(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}") from error


def find(lines, pattern, what, path):
    """The groups of the one line that matches, or an error naming the section."""
    found = [match for match in (re.match(pattern, line) for line in lines) if match]
    if not found:
        raise ValueError(f"{path}: no {what} line")
    if len(found) > 1:
        raise ValueError(f"{path}: {len(found)} {what} lines")
    return found[0].groups()


def session(path, analysis):
    lines = read_log(path)
    name_pattern = r"(\S+ (?:func|shift) \S+)"
    name, = find(lines, rf"^reset tree {name_pattern}: \d+ reset pins, \d+ copy D pins, \d+ block pins, \d+ pins tied off$",
                 "header", path)
    escaped = re.escape(name)
    result = {"name": name, "path": path, "failures": [line for line in lines if line.startswith("FAIL")]}
    passed = [line for line in lines if line == f"reset tree {name}: PASS"]
    if analysis == "recovery":
        timed, worst, under, constant, untimed = find(
            lines, rf"^recovery {escaped}: (\d+) reset pins timed, worst {NUMBER} ns, (\d+) under [0-9.]+ ns, "
            r"(\d+) constant, (\d+) untimed$", "recovery", path)
        find(lines, r"^recovery worst pins:$", "recovery table", path)
        result.update(timed=int(timed), worst=worst, under=int(under), untimed=int(untimed))
        _, port_worst, port_under = find(
            lines, rf"^recovery from ports {escaped}: (\d+) reset pins timed, worst {NUMBER} ns, (\d+) under 0.000 ns$",
            "recovery from ports", path)
        result.update(port_worst=port_worst, port_under=int(port_under))
        endpoints, slew, _ = find(lines, rf"^slew {escaped}: (\d+) endpoints, worst {NUMBER} ns at (\S+), \d+ over",
                                  "slew", path)
        result.update(slew=slew)
        _, limited = find(lines, rf"^limits {escaped}: (\d+) pins over .* in the design, (\d+) on reset nets$",
                          "limits", path)
        result.update(limited=int(limited))
        nets, = find(lines, rf"^reset nets {escaped}: (\d+), and \d+ on the bypass alone$", "reset nets", path)
        result.update(nets=int(nets))
        repairs, fanouts, deepest = find(
            lines, rf"^structure {escaped}: (\d+) repair cells, (\d+) nets over their fanout, deepest (\d+) tree cells",
            "structure", path)
        result.update(repairs=int(repairs), fanouts=int(fanouts), deepest=int(deepest))
        count, = find(lines, rf"^regions {escaped}: (\d+)$", "regions", path)
        regions = [index for index, line in enumerate(lines) if line.startswith("region ")]
        if len(regions) != int(count):
            raise ValueError(f"{path}: {len(regions)} region sections of {count}")
        for index in regions:
            block = lines[index + 1:index + 3]
            if len(block) < 2 or not block[0].startswith("  pins: ") or not block[1].startswith("  insertion"):
                raise ValueError(f"{path}: {lines[index]} lacks its pins or insertion line")
        result["regions"] = [(lines[index][len("region "):], lines[index + 1].strip(), lines[index + 2].strip())
                             for index in regions]
    else:
        rows = {}
        for what in ("reset pins", "block pins"):
            pattern = (rf"^removal {escaped}: {what}, (\d+) timed, worst {NUMBER} ns, (\d+) under [0-9.]+ ns, "
                       r"(\d+) without a hold check by the constraints, (\d+) constant, (\d+) untimed$")
            matches = [re.match(pattern, line) for line in lines]
            matches = [match.groups() for match in matches if match]
            if what == "reset pins" and len(matches) != 1:
                raise ValueError(f"{path}: no removal line")
            if matches:
                rows[what] = matches[0]
        result["removal"] = rows
    if result["failures"] and passed:
        raise ValueError(f"{path}: both FAIL and PASS")
    if not result["failures"] and not passed:
        raise ValueError(f"{path}: no verdict")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--recovery", required=True)
    parser.add_argument("--removal", action="append", required=True)
    parser.add_argument("--min-recovery", type=float, required=True)
    parser.add_argument("--min-removal", type=float, required=True)
    parser.add_argument("--max-slew", type=float, required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        recovery = session(arguments.recovery, "recovery")
        removals = [session(path, "removal") for path in arguments.removal]
        for result in [recovery] + removals:
            if result["name"].split()[0] != arguments.level:
                raise ValueError(f"{result['path']}: a session of {result['name']}, not of {arguments.level}")
        if recovery["name"].split()[1] != "func":
            raise ValueError(f"{recovery['path']}: recovery in mode {recovery['name'].split()[1]}, not func")
        modes = sorted(result["name"].split()[1] for result in removals)
        if modes != ["func", "shift"]:
            raise ValueError(f"removal in modes {', '.join(modes)}, not func and shift")
    except ValueError as error:
        print(f"FAIL reset tree {arguments.level}: {error}")
        return 1

    print(f"reset tree {arguments.level}")
    print(f"  {'session':<36} {'figure':<26} {'value':>10} {'limit':>8}  result")

    def row(session_name, figure, value, limit, good):
        print(f"  {session_name:<36} {figure:<26} {value:>10} {limit:>8}  {'pass' if good else 'FAIL'}")
        if not good:
            failures.append(f"{session_name}: {figure} {value}")

    name = recovery["name"]
    worst = recovery["worst"]
    row(name, "recovery worst (ns)", worst, f"{arguments.min_recovery:.3f}",
        worst != "-" and float(worst) >= arguments.min_recovery)
    row(name, "pins under recovery", recovery["under"], 0, recovery["under"] == 0)
    port_worst = recovery["port_worst"]
    row(name, "from ports, worst (ns)", port_worst, "0.000", port_worst == "-" or float(port_worst) >= 0)
    row(name, "from ports, under budget", recovery["port_under"], 0, recovery["port_under"] == 0)
    row(name, "untimed reset pins", recovery["untimed"], 0, recovery["untimed"] == 0)
    row(name, "endpoint slew (ns)", recovery["slew"], f"{arguments.max_slew:.3f}",
        recovery["slew"] != "-" and float(recovery["slew"]) <= arguments.max_slew)
    row(name, "pins over their limits", recovery["limited"], 0, recovery["limited"] == 0)
    row(name, "repair cells", recovery["repairs"], 0, recovery["repairs"] == 0)
    row(name, "nets over their fanout", recovery["fanouts"], 0, recovery["fanouts"] == 0)
    row(name, "deepest tree (cells)", recovery["deepest"], "-", True)
    for removal in removals:
        for what, (timed, worst, under, excepted, constant, untimed) in removal["removal"].items():
            good = worst == "-" or float(worst) >= arguments.min_removal
            row(removal["name"], f"removal {what} (ns)", worst, f"{arguments.min_removal:.3f}", good)
            if int(excepted):
                print(f"  {'':<36} {what} without a hold check by the constraints: {excepted}")
            if int(untimed):
                row(removal["name"], f"untimed {what}", untimed, 0, False)
    for region, pins, insertion in recovery["regions"]:
        print(f"  region {region}")
        print(f"    {pins}")
        print(f"    {insertion}")
    session_failures = [line for result in [recovery] + removals for line in result["failures"]]
    for line in session_failures:
        print(line)
    for failure in failures:
        print(f"FAIL reset tree {arguments.level}: {failure}")
    if failures or session_failures:
        return 1
    print(f"reset tree {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
