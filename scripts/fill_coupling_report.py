#!/usr/bin/env python3
"""Compares the timing and parasitics of two sign-off runs of one level, without and with metal fill."""

import argparse
import json
import re
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def load_run(folder):
    folder = Path(folder)
    if not folder.is_dir():
        raise ReportError(f"no run folder {folder}")
    path = folder / "report.json"
    if not path.is_file():
        raise ReportError(f"no {path}")
    report = json.loads(path.read_text())
    checks = report.get("checks", {})
    for name in ("parasitics", "slack", "clocks"):
        if name not in checks:
            raise ReportError(f"{path} has no check {name}")
        if checks[name].get("status") != "pass":
            raise ReportError(f"{path}: the check {name} did not pass ({checks[name].get('status')})")
    return folder, report


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise ReportError(f"{path} has no figure {name}")
    return value


def read_sta(path):
    if not path.is_file():
        raise ReportError(f"no {path}")
    slacks = {}
    sinks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack":
                    _, side, check, _, value, endpoint, startpoint = fields
                    # An endpoint reached from several clocks has one line for each
                    key = (side, check, endpoint)
                    slacks[key] = min(slacks.get(key, (float(value), startpoint)), (float(value), startpoint))
                elif fields[0] == "sink":
                    _, clock, pin, arrival = fields
                    sinks[(clock, pin)] = float(arrival)
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed {fields[0]} line") from None
    if not slacks or not sinks:
        raise ReportError(f"{path} has no slack or no sink lines")
    return slacks, sinks


def read_spef(path):
    # Total capacitance of each net in fF, coupling included
    if not path.is_file():
        raise ReportError(f"no {path}")
    names = {}
    totals = {}
    scale = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                match = re.match(r"\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)\s*$", line)
                if match is None:
                    raise ReportError(f"{path}:{number}: unparsed *C_UNIT")
                scale = float(match.group(1)) * (1000.0 if match.group(2) == "PF" else 1.0)
            elif re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    raise ReportError(f"{path}:{number}: unparsed *D_NET")
                totals[names.get(fields[1], fields[1])] = float(fields[2]) * scale
    if not totals:
        raise ReportError(f"{path} has no *D_NET")
    return totals


def agree(run, sta, mode, corner):
    # The endpoint table must give the sign-off's own worst figures
    folder, report = run
    slacks, _ = sta
    for side, title in SIDES.items():
        worst = min(value for (kind, _, _), (value, _) in slacks.items() if kind == side)
        stated = figure(report, f"{title}_slack_{mode}_{corner}_ns", folder)
        if abs(worst - stated) > 1e-4:
            raise ReportError(f"{folder}: worst {title} slack {worst} in {mode} {corner} is not the figure {stated}")


def slack_tables(base_sta, fill_sta, mode, corner, count):
    base_slacks, _ = base_sta
    fill_slacks, _ = fill_sta
    for side, title in SIDES.items():
        print(f"\n{title}, {mode}, {corner} (ns)")
        print(f"| check | endpoint | startpoint | without fill | with fill | change |")
        print(f"|---|---|---|---:|---:|---:|")
        ranked = sorted((value, key) for key, value in base_slacks.items() if key[0] == side)
        if len(ranked) < count:
            raise ReportError(f"{mode} {corner}: fewer than {count} {title} endpoints")
        for (slack, startpoint), key in ranked[:count]:
            if key not in fill_slacks:
                raise ReportError(f"{mode} {corner}: {key[2]} has no {key[1]} slack with fill")
            after = fill_slacks[key][0]
            print(f"| {key[1]} | {key[2]} | {startpoint} | {slack:.4f} | {after:.4f} | {after - slack:+.4f} |")
        worst_after = min((value, key) for key, value in fill_slacks.items() if key[0] == side)
        (slack, startpoint), key = worst_after
        print(f"worst with fill: {key[1]} {key[2]} from {startpoint}, {slack:.4f} ns")


def clock_table(base, fill, base_sta, fill_sta, mode, corner):
    _, base_sinks = base_sta
    _, fill_sinks = fill_sta
    if set(base_sinks) != set(fill_sinks):
        raise ReportError(f"{mode} {corner}: the runs time different clock pins")
    print(f"\nclock arrival at the register pins, {mode}, {corner} (ns)")
    print("| clock | pins | spread without | spread with | mean without | mean with | largest shift |")
    print("|---|---:|---:|---:|---:|---:|---:|")
    for clock in sorted({clock for clock, _ in base_sinks}):
        pins = [key for key in base_sinks if key[0] == clock]
        before = [base_sinks[key] for key in pins]
        after = [fill_sinks[key] for key in pins]
        shift = max((fill_sinks[key] - base_sinks[key] for key in pins), key=abs)
        print(f"| {clock} | {len(pins)} | {max(before) - min(before):.4f} | {max(after) - min(after):.4f} "
              f"| {sum(before) / len(before):.4f} | {sum(after) / len(after):.4f} | {shift:+.4f} |")

    # The sign-off's own port-register skew items at this corner
    for (folder, report), label in ((base, "without"), (fill, "with")):
        items = [item for item in report["checks"]["clocks"]["items"]
                 if item["name"].startswith(f"port_skew/{mode}/{corner}/")]
        if not items:
            raise ReportError(f"{folder}/report.json has no port_skew/{mode}/{corner} item")
        for item in items:
            print(f"sign-off {item['name']} {label} fill: {item['text']}")


def net_tables(base_caps, fill_caps, count, leaf_prefix, corner):
    if set(base_caps) != set(fill_caps):
        raise ReportError(f"the SPEFs differ in {len(set(base_caps) ^ set(fill_caps))} nets")
    total_before = sum(base_caps.values())
    total_after = sum(fill_caps.values())
    print(f"\nwire capacitance, {corner} SPEF (pF)")
    print("| nets | without fill | with fill | change |")
    print("|---:|---:|---:|---:|")
    print(f"| {len(base_caps)} | {total_before / 1000:.3f} | {total_after / 1000:.3f} "
          f"| {(total_after - total_before) / 1000:+.3f} ({100 * (total_after / total_before - 1):+.1f}%) |")

    print(f"\nnets with the largest added capacitance, {corner} SPEF (fF)")
    print("| net | without fill | added |")
    print("|---|---:|---:|")
    added = sorted(base_caps, key=lambda net: (-(fill_caps[net] - base_caps[net]), net))
    for net in added[:count]:
        print(f"| {net} | {base_caps[net]:.2f} | {fill_caps[net] - base_caps[net]:+.2f} |")

    leaves = [net for net in base_caps if net.startswith(leaf_prefix)]
    if not leaves:
        raise ReportError(f"no net starts with {leaf_prefix}")
    worst = max(leaves, key=lambda net: fill_caps[net] - base_caps[net])
    before = sum(base_caps[net] for net in leaves)
    after = sum(fill_caps[net] for net in leaves)
    print(f"\nclock leaf nets ({leaf_prefix}*), {corner} SPEF (fF)")
    print("| nets | without fill | with fill | change | largest added |")
    print("|---:|---:|---:|---:|---|")
    print(f"| {len(leaves)} | {before:.1f} | {after:.1f} | {after - before:+.1f} ({100 * (after / before - 1):+.1f}%) "
          f"| {worst} {base_caps[worst]:.2f} {fill_caps[worst] - base_caps[worst]:+.2f} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the run folder without fill")
    parser.add_argument("fill", help="the run folder with fill")
    parser.add_argument("--corner", action="append", help="a corner to table (default: slow and fast)")
    parser.add_argument("--clock-corner", default="fast_1p32V_m40C")
    parser.add_argument("--spef-corner", default="slow_1p08V_125C")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--nets", type=int, default=10)
    parser.add_argument("--leaf-prefix", default="clknet_leaf_")
    args = parser.parse_args()
    corners = args.corner or ["slow_1p08V_125C", "fast_1p32V_m40C"]

    base = load_run(args.base)
    fill = load_run(args.fill)
    modes = sorted(path.name for path in (base[0] / "timing").glob("*") if path.is_dir())
    if not modes:
        raise ReportError(f"{base[0]}/timing has no mode")

    # Worst figures as the sign-off gives them
    print("worst slack as the sign-off reports it (ns)")
    print("| figure | without fill | with fill | change |")
    print("|---|---:|---:|---:|")
    for mode in modes:
        for corner in corners:
            for title in SIDES.values():
                name = f"{title}_slack_{mode}_{corner}_ns"
                before = figure(base[1], name, base[0])
                after = figure(fill[1], name, fill[0])
                print(f"| {name} | {before:.4f} | {after:.4f} | {after - before:+.4f} |")
    for name in ("clock_skew_ns", "port_skew_ns", "clock_latency_ns"):
        before = figure(base[1], name, base[0])
        after = figure(fill[1], name, fill[0])
        print(f"| {name} | {before:.4f} | {after:.4f} | {after - before:+.4f} |")

    for mode in modes:
        for corner in corners:
            base_sta = read_sta(base[0] / "timing" / mode / corner / "sta.tsv")
            fill_sta = read_sta(fill[0] / "timing" / mode / corner / "sta.tsv")
            agree(base, base_sta, mode, corner)
            agree(fill, fill_sta, mode, corner)
            slack_tables(base_sta, fill_sta, mode, corner, args.paths)
            if corner == args.clock_corner:
                clock_table(base, fill, base_sta, fill_sta, mode, corner)
        if args.clock_corner not in corners:
            base_sta = read_sta(base[0] / "timing" / mode / args.clock_corner / "sta.tsv")
            fill_sta = read_sta(fill[0] / "timing" / mode / args.clock_corner / "sta.tsv")
            clock_table(base, fill, base_sta, fill_sta, mode, args.clock_corner)

    spef = f"{args.spef_corner}.spef"
    net_tables(read_spef(base[0] / "parasitics" / spef), read_spef(fill[0] / "parasitics" / spef),
               args.nets, args.leaf_prefix, args.spef_corner)


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"fill_coupling_report: {error}")
        sys.exit(1)
