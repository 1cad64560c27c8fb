#!/usr/bin/env python3
"""Spare-cell islands of one level's layout, read from its DEF, against the flow's island table"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

LOGIC_EXCLUDED = re.compile(r"^sg13g2_(fill|decap|tie|antenna)")
BUFFER_OR_INVERTER = re.compile(r"^sg13g2_(buf|inv)_")
SCAN_PORT = re.compile(r"^scan_(in|out|en)\b")
MAX_PRINTED = 60


class CheckError(Exception):
    pass


# Flow's island table
def nested_setting(text, name, path):
    """The braced value of 'set NAME {...}', inner braces included"""
    match = re.search(rf"^\s*set\s+{name}\s+\{{", text, re.M)
    if not match:
        raise CheckError(f"{path}: no 'set {name}'")
    depth = 1
    for index in range(match.end(), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[match.end():index]
    raise CheckError(f"{path}: 'set {name}' has no closing brace")


def tcl_pairs(body, path):
    """Pattern and braced list pairs of a Tcl list"""
    pairs = []
    position = 0
    while True:
        match = re.compile(r"\s*(\S+)\s+\{([^{}]*)\}").match(body, position)
        if not match:
            if body[position:].strip():
                raise CheckError(f"{path}: spare_island_changes does not parse near '{body[position:].strip()[:30]}'")
            return pairs
        pairs.append((match.group(1), match.group(2)))
        position = match.end()


def island_mix(table, island):
    mix = dict(table["cells"])
    for pattern, delta in table["changes"]:
        if fnmatch.fnmatchcase(island, pattern):
            for cell, count in delta.items():
                mix[cell] = mix.get(cell, 0) + count
            break
    return {cell: count for cell, count in mix.items() if count > 0}


def read_table(path):
    text = Path(path).read_text()

    def setting(name, braced=False):
        pattern = rf"^\s*set\s+{name}\s+\{{([^}}]*)\}}" if braced else rf"^\s*set\s+{name}\s+(\S+)\s*$"
        match = re.search(pattern, text, re.M)
        if not match:
            raise CheckError(f"{path}: no 'set {name}'")
        return match.group(1)

    words = setting("spare_island_cells", braced=True).split()
    if not words or len(words) % 2:
        raise CheckError(f"{path}: spare_island_cells is not a list of cell and count")
    table = {}
    for cell, count in zip(words[0::2], words[1::2]):
        if not cell.startswith("sg13g2_") or not count.isdigit() or int(count) == 0 or cell in table:
            raise CheckError(f"{path}: spare_island_cells entry '{cell} {count}' does not parse")
        table[cell] = int(count)
    try:
        reach = float(setting("spare_reach"))
    except ValueError:
        raise CheckError(f"{path}: spare_reach is not a number")
    high_pins = setting("spare_tie_high_pins", braced=True).split()
    if not high_pins:
        raise CheckError(f"{path}: spare_tie_high_pins is empty")
    clocked = setting("spare_clocked_cells", braced=True).split()
    if not clocked:
        raise CheckError(f"{path}: spare_clocked_cells is empty")
    changes = []
    for pattern, body in tcl_pairs(nested_setting(text, "spare_island_changes", path), path):
        words = body.split()
        if len(words) % 2:
            raise CheckError(f"{path}: spare_island_changes entry '{pattern}' is not a list of cell and count")
        delta = {}
        for cell, count in zip(words[0::2], words[1::2]):
            if not cell.startswith("sg13g2_") or not re.fullmatch(r"-?\d+", count):
                raise CheckError(f"{path}: spare_island_changes entry '{pattern}: {cell} {count}' does not parse")
            delta[cell] = int(count)
        changes.append((pattern, delta))
    return {
        "cells": table,
        "changes": changes,
        "clocked": set(clocked),
        "reach": reach,
        "tie_low": setting("spare_tie_low"),
        "tie_high": setting("spare_tie_high"),
        "clock_pin": setting("spare_clock_pin"),
        "high_pins": set(high_pins),
    }


# The pattern that check_clock_cells holds every clock-net driver to
def read_clock_rule(path):
    text = Path(path).read_text()
    start = text.find("proc check_clock_cells")
    if start < 0:
        raise CheckError(f"{path}: no proc check_clock_cells")
    match = re.search(r"regexp\s+\{([^{}]+)\}\s+\$master", text[start:])
    if not match:
        raise CheckError(f"{path}: check_clock_cells holds no cell pattern")
    try:
        return re.compile(match.group(1))
    except re.error as error:
        raise CheckError(f"{path}: clock cell pattern does not compile ({error})")


# Cell views: class and signal pins with their direction
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "pins": {}}
                macros[words[1]] = macro
                name = words[1]
                continue
            if macro is None:
                continue
            if words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
                continue
            if words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) > 1:
                macro["pins"][pin]["use"] = words[1]
    if not macros:
        raise CheckError("the LEF files hold no MACRO")
    return macros


# Components, ports and net connections of the DEF
def read_def(path):
    components = {}
    ports = {}
    nets = {}
    units = None
    section = None
    statement = []
    routing = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not statement:
                section = None
                continue
            if routing:
                if line.rstrip().endswith(";"):
                    routing = False
                    finish(section, statement, components, ports, nets, path)
                    statement = []
                continue
            for word in words:
                if word == ";" or word.endswith(";"):
                    if word != ";":
                        statement.append(word[:-1])
                    finish(section, statement, components, ports, nets, path)
                    statement = []
                elif section == "NETS" and word == "+" and statement:
                    routing = True
                    break
                else:
                    statement.append(word)
            if routing and line.rstrip().endswith(";"):
                routing = False
                finish(section, statement, components, ports, nets, path)
                statement = []
    if section is not None or statement:
        raise CheckError(f"{path}: ends inside the {section} section")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if not components or not nets:
        raise CheckError(f"{path}: no COMPONENTS or no NETS")
    return components, ports, nets, units


def finish(section, words, components, ports, nets, path):
    if not words:
        return
    if words[0] != "-" or len(words) < 2:
        raise CheckError(f"{path}: {section} statement '{' '.join(words[:6])}' does not parse")
    name = words[1]
    if section == "COMPONENTS":
        if len(words) < 3:
            raise CheckError(f"{path}: component {name} has no cell")
        status = None
        origin = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    origin = (int(words[index + 2]), int(words[index + 3]))
        components[name] = {"master": words[2], "status": status, "origin": origin}
    elif section == "PINS":
        port = {"net": name, "direction": ""}
        for index, word in enumerate(words[:-1]):
            if word == "NET":
                port["net"] = words[index + 1]
            elif word == "DIRECTION":
                port["direction"] = words[index + 1]
        ports[name] = port
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"{path}: net {name} connection '{' '.join(words[index:index + 4])}' does not parse")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="the flow's spare-cell Tcl library")
    parser.add_argument("--clock-rules", required=True, help="the flow's clock Tcl library")
    parser.add_argument("--islands", required=True, help="comma-separated names of the level's unit islands")
    parser.add_argument("--clock-ports", required=True, help="comma-separated clock ports")
    parser.add_argument("--clock-spare", required=True, help="cell of the island's clock-side spare")
    parser.add_argument("--used", help="spares that a metal fix took: a spare's name and its name now, one pair a line")
    args = parser.parse_args()

    try:
        failures, report = check(args)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL spare cells: {error}")
        return 1
    for line in report:
        print(line)
    for failure in failures[:MAX_PRINTED]:
        print(f"FAIL spare cells: {failure}")
    if len(failures) > MAX_PRINTED:
        print(f"FAIL spare cells: {len(failures) - MAX_PRINTED} more faults not printed")
    if failures:
        return 1
    print("spare cells: PASS")
    return 0


def check(args):
    table = read_table(args.spares)
    clock_rule = read_clock_rule(args.clock_rules)
    macros = read_lefs(args.lef)
    components, ports, nets, units = read_def(args.layout)
    used = {}
    if args.used:
        try:
            lines = open(args.used).read().split("\n")
        except OSError as error:
            raise CheckError(f"cannot read {args.used}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].startswith("spare_"):
                raise CheckError(f"{args.used} line {number} does not parse: {line}")
            # the DEF escapes the brackets of a flattened name
            now = words[1] if words[1] in components else re.sub(r"([\[\]])", r"\\\1", words[1])
            used[words[0]] = now
        if not used:
            raise CheckError(f"{args.used} lists no spare")
    named = [name for name in args.islands.split(",") if name]
    clock_ports = {name for name in args.clock_ports.split(",") if name}
    if not named or not clock_ports:
        raise CheckError("--islands and --clock-ports must name at least one island and one port")
    failures = []
    report = []

    for cell in [table["tie_low"], table["tie_high"], *table["cells"],
                 *(cell for _, delta in table["changes"] for cell in delta)]:
        if cell not in macros:
            raise CheckError(f"cell {cell} of the island table is in no LEF")
    unknown = sorted({part["master"] for part in components.values()} - set(macros))
    if unknown:
        raise CheckError(f"cells not in any LEF: {' '.join(unknown[:10])}")

    # Clock-side spare
    clock_spare = args.clock_spare
    if clock_spare not in table["cells"]:
        failures.append(f"clock-side spare {clock_spare} is not in the island table")
    elif not clock_rule.search(clock_spare) or not BUFFER_OR_INVERTER.match(clock_spare):
        failures.append(f"clock-side spare {clock_spare} is not a buffer or inverter allowed on clock nets "
                        f"({clock_rule.pattern})")

    # Pin to net, net drivers
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance not in components:
                raise CheckError(f"net {net} connects unknown component {instance}")
            if instance == "PIN" and pin not in ports:
                raise CheckError(f"net {net} connects unknown port {pin}")
            if (instance, pin) in pin_net:
                failures.append(f"pin {instance} {pin} is on nets {pin_net[instance, pin]} and {net}")
            pin_net[instance, pin] = net

    def direction(instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports[pin]["direction"], ports[pin]["direction"])
        view = macros[components[instance]["master"]]["pins"].get(pin)
        if view is None:
            raise CheckError(f"{components[instance]['master']} has no pin {pin} ({instance})")
        return view["direction"]

    def drivers(net):
        return [(instance, pin) for instance, pin in nets[net] if direction(instance, pin) == "OUTPUT"]

    # Spare and tie names
    all_cells = list(table["cells"]) + [cell for _, delta in table["changes"] for cell in delta
                                        if cell not in table["cells"]]
    kinds = {cell[len("sg13g2_"):]: cell for cell in dict.fromkeys(all_cells)}
    name_pattern = re.compile(r"^spare_(.+)_(" + "|".join(re.escape(kind) for kind in
                              sorted(kinds, key=len, reverse=True)) + r")_(\d+)(_tielo|_tiehi)?$")
    spares = {}
    ties = {}
    taken = {}
    renamed = {now: spare for spare, now in used.items() if now != spare}
    for spare, now in used.items():
        if now not in components:
            failures.append(f"used spare {spare} is missing as {now}")
        elif now != spare and spare in components:
            failures.append(f"used spare {spare} was renamed {now}, but {spare} is still present")
    for instance, part in components.items():
        if instance in renamed:
            match = name_pattern.match(renamed[instance])
            if not match or match.group(4):
                failures.append(f"used spare {renamed[instance]} does not parse as a spare")
                continue
            island, kind, index, _ = match.groups()
            if part["master"] != kinds[kind]:
                failures.append(f"used spare {instance} is a {part['master']}, not a {kinds[kind]}")
            taken[instance] = {"island": island, "kind": kind, "index": int(index)}
            continue
        if not instance.startswith("spare_"):
            continue
        match = name_pattern.match(instance)
        if not match:
            failures.append(f"instance {instance} ({part['master']}) does not parse as a spare or its tie")
            continue
        island, kind, index, tie = match.groups()
        if tie:
            expected = table["tie_low"] if tie == "_tielo" else table["tie_high"]
            if part["master"] != expected:
                failures.append(f"tie {instance} is a {part['master']}, not a {expected}")
            ties[instance] = instance[:-len(tie)]
            continue
        if part["master"] != kinds[kind]:
            failures.append(f"spare {instance} is a {part['master']}, not a {kinds[kind]}")
        if instance in used:
            taken[instance] = {"island": island, "kind": kind, "index": int(index)}
        else:
            spares[instance] = {"island": island, "kind": kind, "index": int(index)}

    # Islands against the table
    islands = defaultdict(lambda: defaultdict(set))
    taken_by_island = defaultdict(int)
    for instance, spare in list(spares.items()) + list(taken.items()):
        islands[spare["island"]][spare["kind"]].add(spare["index"])
    for spare in taken.values():
        taken_by_island[spare["island"]] += 1
    for name in named:
        if name not in islands:
            failures.append(f"named island {name} is missing")
    for island in sorted(islands):
        if island not in named and not re.fullmatch(r"cover\d+", island):
            failures.append(f"island {island} is neither a named island nor a cover island")
        mix = island_mix(table, island)
        for kind in kinds:
            count = mix.get(kinds[kind], 0)
            present = islands[island].get(kind, set())
            for index in sorted(set(range(count)) - present):
                failures.append(f"island {island} lacks spare_{island}_{kind}_{index}")
            for index in sorted(present - set(range(count))):
                failures.append(f"island {island} has an extra spare spare_{island}_{kind}_{index}")

    # Ties: one driver, every load on the tie's own spare
    taken_names = set(used) | set(taken)
    for tie, owner in sorted(ties.items()):
        if owner not in spares and owner not in taken_names:
            failures.append(f"tie {tie} has no spare {owner}")
        outputs = [pin for pin, view in macros[components[tie]["master"]]["pins"].items()
                   if view["direction"] == "OUTPUT"]
        for pin in outputs:
            net = pin_net.get((tie, pin))
            if net is None:
                failures.append(f"tie {tie} output {pin} is open")
                continue
            sources = drivers(net)
            if sources != [(tie, pin)]:
                failures.append(f"tie net {net} has drivers {' '.join(f'{i}/{p}' for i, p in sources)}, "
                                f"not {tie} alone")
            for instance, load in nets[net]:
                if (instance, load) != (tie, pin) and instance != owner and renamed.get(instance) != owner:
                    failures.append(f"tie net {net} has a load outside its spare: {instance} {load}")

    # Clock root of a spare flop's clock net, through clock buffers and inverters
    def clock_root(net):
        for _ in range(64):
            if net.startswith("spare_"):
                return None, f"{net} is a tie net"
            sources = drivers(net)
            if len(sources) != 1:
                return None, f"{net} has {len(sources)} drivers"
            instance, pin = sources[0]
            if instance == "PIN":
                if pin in clock_ports:
                    return pin, None
                return None, f"{net} is driven by port {pin}, not a clock port"
            master = components[instance]["master"]
            if master in (table["tie_low"], table["tie_high"]):
                return None, f"{net} is driven by tie {instance}"
            if not BUFFER_OR_INVERTER.match(master) or not clock_rule.search(master):
                return None, f"{net} is driven by {instance} ({master}), not a clock buffer or inverter"
            inputs = [name for name, view in macros[master]["pins"].items()
                      if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")]
            net = pin_net.get((instance, inputs[0])) if len(inputs) == 1 else None
            if net is None:
                return None, f"input of clock buffer {instance} is open"
        return None, "clock trace does not end within 64 buffers"

    def is_scan_net(net):
        for instance, pin in nets.get(net, ()):
            if instance == "PIN" and SCAN_PORT.match(pin):
                return True
            if instance != "PIN" and instance not in spares and instance not in ties and pin in ("SCD", "SCE"):
                return True
        return False

    def tie_net(tie):
        if tie not in ties:
            return None
        outputs = [pin for pin, view in macros[components[tie]["master"]]["pins"].items()
                   if view["direction"] == "OUTPUT"]
        return pin_net.get((tie, outputs[0])) if len(outputs) == 1 else None

    # Every input of every spare, and its outputs
    roots = defaultdict(int)
    for instance, spare in sorted(spares.items()):
        master = components[instance]["master"]
        pins = macros[master]["pins"]
        sequential = "SCD" in pins or "SCE" in pins
        clocked = master in table["clocked"]
        low = tie_net(f"{instance}_tielo")
        high = tie_net(f"{instance}_tiehi")
        if f"{instance}_tielo" not in ties:
            failures.append(f"spare {instance} has no tie {instance}_tielo")
        elif low is not None and low != f"{instance}_low":
            failures.append(f"tie {instance}_tielo drives net {low}, not {instance}_low")
        wants_high = any(pin in table["high_pins"] for pin in pins)
        if wants_high and f"{instance}_tiehi" not in ties:
            failures.append(f"spare {instance} has no tie {instance}_tiehi")
        elif wants_high and high is not None and high != f"{instance}_high":
            failures.append(f"tie {instance}_tiehi drives net {high}, not {instance}_high")
        elif not wants_high and f"{instance}_tiehi" in ties:
            failures.append(f"spare {instance} has a tie {instance}_tiehi but no pin to tie high")

        for pin, view in pins.items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((instance, pin))
            if view["direction"] == "OUTPUT":
                others = [connection for connection in nets[net] if connection != (instance, pin)] if net else []
                scan = [f"{i} {p}" for i, p in others if p == "SCD" or (i == "PIN" and SCAN_PORT.match(p))]
                if scan:
                    failures.append(f"spare {instance} joins a scan chain: {pin} drives {', '.join(scan)}")
                elif others:
                    failures.append(f"spare {instance} output {pin} is not open: net {net} reaches "
                                    f"{', '.join(f'{i} {p}' for i, p in others[:4])}")
                continue
            if view["direction"] != "INPUT":
                failures.append(f"spare {instance} pin {pin} is {view['direction'] or 'without a direction'}")
                continue
            if net is None:
                failures.append(f"spare {instance} input {pin} is open")
                continue
            if clocked and pin == table["clock_pin"]:
                root, fault = clock_root(net)
                if fault:
                    failures.append(f"spare {instance} {pin} is not on a clock net: {fault}")
                else:
                    roots[root] += 1
                continue
            own = high if pin in table["high_pins"] else low
            kind = "tiehi" if pin in table["high_pins"] else "tielo"
            if net == own and own is not None:
                continue
            if sequential and pin in ("SCD", "SCE") and is_scan_net(net):
                failures.append(f"spare {instance} joins a scan chain: {pin} on {net}")
            elif own is None:
                failures.append(f"spare {instance} input {pin} is on {net}, and no own {kind} cell drives it")
            else:
                failures.append(f"spare {instance} input {pin} is on {net}, not on its own {kind} net "
                                f"{instance}_{'high' if kind == 'tiehi' else 'low'}")

    # A taken spare has at least one input off its own ties
    for instance in sorted(taken):
        spare = renamed.get(instance, instance)
        master = components[instance]["master"]
        inputs = [pin for pin, view in macros[master]["pins"].items()
                  if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND") and pin != table["clock_pin"]]
        if all(pin_net.get((instance, pin)) in (f"{spare}_low", f"{spare}_high") for pin in inputs):
            failures.append(f"used spare {spare} still has every input on its own ties")

    # Placement status
    for instance in sorted(list(spares) + list(ties) + list(taken)):
        if components[instance]["status"] != "FIXED":
            failures.append(f"{instance} is {components[instance]['status'] or 'without a placement'}, not FIXED")

    # Island positions
    centres = {}
    for island in islands:
        origins = [components[instance]["origin"] for instance, spare in list(spares.items()) + list(taken.items())
                   if spare["island"] == island and components[instance]["origin"]]
        if origins:
            centres[island] = (sum(x for x, _ in origins) / len(origins) / units,
                               sum(y for _, y in origins) / len(origins) / units)

    # Table by island and kind
    order = sorted(islands, key=lambda name: (name not in named, named.index(name) if name in named else 0,
                                              int(name[5:]) if re.fullmatch(r"cover\d+", name) else 0, name))
    width = max(len(kind) for kind in kinds) + 1
    report.append(f"{'island':<14} {'x um':>7} {'y um':>7}" + "".join(f"{kind:>{width}}" for kind in kinds)
                  + f"{'spares':>8}{'used':>6}")
    for island in order:
        x, y = centres.get(island, (float("nan"), float("nan")))
        counts = [len(islands[island].get(kind, ())) for kind in kinds]
        report.append(f"{island:<14} {x:>7.1f} {y:>7.1f}" + "".join(f"{count:>{width}}" for count in counts)
                      + f"{sum(counts):>8}{taken_by_island[island]:>6}")
    by_kind = defaultdict(int)
    for spare in spares.values():
        by_kind[spare["kind"]] += 1
    report.append(f"used by a fix: {len(taken)} of {len(taken) + len(spares)} spares")
    report.append(f"totals: {len(islands)} islands ({len([name for name in islands if name in named])} named, "
                  f"{len([name for name in islands if name.startswith('cover')])} cover), {len(spares)} spares, "
                  f"{len(ties)} ties; " + ", ".join(f"{kind} {by_kind[kind]}" for kind in kinds))
    report.append("spare flops by clock: " + (", ".join(f"{port} {count}" for port, count in sorted(roots.items()))
                                             or "none"))

    # Reach from every logic cell to its nearest island
    if not centres:
        failures.append("no placed island to measure the reach from")
    else:
        farthest = (-1.0, None, None)
        logic = 0
        for instance, part in components.items():
            master = part["master"]
            if instance in spares or instance in ties or LOGIC_EXCLUDED.match(master):
                continue
            if not macros[master]["class"].startswith("CORE"):
                continue
            if part["origin"] is None:
                failures.append(f"logic cell {instance} is not placed")
                continue
            logic += 1
            x, y = part["origin"][0] / units, part["origin"][1] / units
            island, distance = min(((name, abs(x - cx) + abs(y - cy)) for name, (cx, cy) in centres.items()),
                                   key=lambda item: item[1])
            if distance > farthest[0]:
                farthest = (distance, instance, island)
        if logic == 0:
            failures.append("no logic cell to measure the reach from")
        else:
            report.append(f"farthest logic cell: {farthest[1]} at {farthest[0]:.1f} um from island {farthest[2]} "
                          f"(reach {table['reach']:.1f} um, {logic} logic cells, origins to island means)")
            if farthest[0] > table["reach"]:
                failures.append(f"logic cell {farthest[1]} is {farthest[0]:.1f} um from the nearest island "
                                f"{farthest[2]}, beyond the reach of {table['reach']:.1f} um")
    return failures, report


if __name__ == "__main__":
    sys.exit(main())
