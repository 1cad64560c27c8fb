#!/usr/bin/env python3
"""Sign-off power of one level by unit and function, from the run's per-instance table.

Registers and macros take their unit from their names, and clock gates, clock
buffers and hold buffers form groups of their own; every other cell with an
output takes the unit holding most of the register, clock gate and macro input
pins that its fan-out reaches through further such cells, ties going to the
unit listed first. A cell that reaches none, such as an output port buffer,
takes the unit of most of the registers and macros in its fan-in, or other.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Units by instance name, first match wins. A lane index, where there is one,
# is the name's first group.
PARTITION_UNITS = [
    (r"g_lane\[(\d+)\]\.u_lane\.u_filter\.", "filter"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_correct\.(g_pending\[|stored)", "pending corrections"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_correct\.", "correction"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_tail\.u_ram\.u_macro$", "tail SRAMs"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_tail\.", "tail products"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_regs\.", "configuration"),
    (r"g_lane\[(\d+)\]\.u_lane\.(found|energy)\b", "partition port registers"),
    (r"(smp_|cfg_)", "partition port registers"),
]

# The tag delay line leaves the input stage with every sample word, and the
# list phase flags are registered for the sorter's merge.
TOP_UNITS = [
    (r"u_frame_path\.(u_input\.|u_align\.|tag\[)", "input stage"),
    (r"u_frame_path\.(u_sorter\.|list_second|list_third)", "sorter"),
    (r"u_frame_path\.u_formatter\.", "frame formatter"),
    (r"u_frame_path\.u_buffer\.u_ram_(low|high)\.u_macro$", "frame SRAMs"),
    (r"u_frame_path\.u_buffer\.", "frame buffer"),
    (r"u_frame_path\.(u_readout|u_queue)\.", "readout"),
    (r"u_fifo\.", "command FIFO"),
    (r"(u_regs\.|eco_hit_)", "register map"),
    (r"u_decoder\.", "downlink decoder"),
]

# Table rows in order, and what each holds besides the cells named above
LEVELS = {
    "tpg_partition": {
        "units": PARTITION_UNITS,
        "block": None,
        "lanes": True,
        "groups": [
            ("filter", "u_filter"),
            ("correction", "u_correct: correct, decide"),
            ("tail SRAMs", "64x64 macros"),
            ("tail products", "u_tail: products, energy pipeline, port, read data and corr registers"),
            ("pending corrections", "u_correct: g_pending entries, stored, their adders"),
            ("configuration", "u_regs"),
            ("partition port registers", "smp, cfg, found, energy"),
        ],
    },
    "laholm_tpg": {
        "units": TOP_UNITS,
        "block": "tpg_partition",
        "lanes": False,
        "groups": [
            ("input stage", "u_input, u_align, tag line"),
            ("sorter", "u_sorter, list flags"),
            ("frame formatter", "u_formatter"),
            ("frame SRAMs", "512x64 and 512x32 macros"),
            ("frame buffer", "u_buffer's registers"),
            ("readout", "u_readout, u_queue"),
            ("command FIFO", "u_fifo"),
            ("register map", "u_regs"),
            ("downlink decoder", "u_decoder"),
            ("partitions", "tpg_partition at its run's power"),
        ],
    },
}

COMMON_GROUPS = [
    ("clock tree", "clock buffers and inverters"),
    ("clock gates", "slgcp and lgcp cells"),
    ("hold-repair cells", "hold*"),
    ("spare cells", "spare_*: islands and their ties"),
    ("fill and antenna cells", "cells without outputs"),
    ("other", "all else"),
]

SUM_TOLERANCE = 0.001
LINE_TOLERANCE = 1e-5

REPORT_PARTS = [
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("power_mw", "total"),
]


class Failure(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {what} {path} ({error.strerror})")


# Liberty

class CellView:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("input", "inout")]


LIBERTY_TOKEN = re.compile(
    r'(?P<open>[A-Za-z_]\w*)\s*\((?P<group>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*);'
)


def read_liberty(path, cells, macro):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path, "Liberty"), flags=re.S)
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            stack.append((match.group("open"), match.group("group").split(",")[0].strip().strip('"')))
            if len(stack) == 2 and stack[1][0] == "cell":
                cells[stack[1][1]] = CellView(stack[1][1])
                cells[stack[1][1]].macro = macro
            elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("ff", "latch", "statetable", "memory"):
                cells[stack[1][1]].sequential = True
            continue
        if match.group("close"):
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        key = match.group("key")
        value = match.group("value").strip().strip('"')
        if len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif len(stack) >= 3 and stack[2][0] in ("pin", "bus"):
            pin = stack[2][1].split("[")[0]
            if key == "direction":
                cell.directions[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
    if stack:
        raise Failure(f"{path}: unbalanced braces")


# Netlist

NETLIST_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)|(?P<mark>[()\[\]{},;.:=#])|(?P<bad>.)",
    re.S,
)


class Netlist:
    def __init__(self):
        self.module = None
        self.widths = {}
        self.instances = []
        self.alias = {}


def tokenize(text, path):
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path} line {line}: cannot read {match.group()!r}")
        tokens.append((kind, match.group(), match.start()))
    return tokens


def read_netlist(path):
    text = read_text(path, "netlist")
    tokens = tokenize(text, path)
    netlist = Netlist()
    position = 0

    def where():
        offset = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        return f"{path} line {text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: ends inside a statement")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise Failure(f"{where()}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def identifier():
        kind, value, _ = take()
        if kind == "escaped":
            return "\\" + value[1:]
        if kind == "name":
            return value
        raise Failure(f"{where()}: expected a name, found {value!r}")

    def number():
        kind, value, _ = take()
        if kind != "number":
            raise Failure(f"{where()}: expected a number, found {value!r}")
        return int(value)

    def declared_range():
        if peek() != "[":
            return None
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return high, low

    def bits_of(name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression():
        if peek() == "{":
            take("{")
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if peek() == ")":
            return []
        kind = tokens[position][0]
        if kind in ("constant", "number"):
            value = take()[1]
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        name = identifier()
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                return bits_of(name, (high, low))
            take("]")
            return [f"{name}[{high}]"]
        return bits_of(name, netlist.widths.get(name))

    while position < len(tokens):
        word = take()[1]
        if word == "module":
            if netlist.module is not None:
                raise Failure(f"{where()}: a second module; only flat netlists are read")
            netlist.module = identifier()
            take("(")
            while peek() != ")":
                take()
            take(")")
            take(";")
        elif word in ("input", "output", "inout", "wire"):
            span = declared_range()
            while True:
                name = identifier()
                netlist.widths[name] = span
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{where()}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.alias[target] = source
        elif word == "endmodule":
            continue
        else:
            cell = word
            if peek() == "#":
                raise Failure(f"{where()}: parameters on an instance of {cell} are not read")
            name = identifier().lstrip("\\")
            take("(")
            connections = []
            while peek() != ")":
                take(".")
                pin = identifier().lstrip("\\")
                take("(")
                connections.append((pin, expression()))
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((name, cell, connections))
    if netlist.module is None:
        raise Failure(f"{path}: no module")
    return netlist


# Run folder

def read_instances(path):
    lines = read_text(path, "instance table").splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path} line 1: not the header {header!r}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise Failure(f"{path} line {number}: cannot read {line!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path} line {number}: cannot read {line!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Failure(f"{path} line {number}: a value that is not a number in {line!r}")
        if abs(internal + switching + leakage - total) > LINE_TOLERANCE * abs(total) + 1e-15:
            raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            raise Failure(f"{path} line {number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], total * 1e3)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path, "report"))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    parts = {}
    for key, _ in REPORT_PARTS:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{path}: no figure {key}")
        parts[key] = float(value)
    notes = []
    checks = report.get("checks")
    power = checks.get("power") if isinstance(checks, dict) else None
    if isinstance(power, dict) and isinstance(power.get("notes"), list):
        notes = [note for note in power["notes"] if isinstance(note, str)]
    return parts, notes


# Grouping

class Design:
    """The level's instances with their roles, and each net's driver and loads."""

    def __init__(self, netlist, cells, block):
        self.names = []
        self.cells = []
        self.roles = []
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = {}

        # A constant, or a net assigned one, connects nothing.
        def net(bit):
            seen = set()
            while bit in netlist.alias and bit not in seen:
                seen.add(bit)
                bit = netlist.alias[bit]
            return bit

        for index, (name, cell_name, connections) in enumerate(netlist.instances):
            cell = cells.get(cell_name)
            if cell is None:
                raise Failure(f"instance {name}: no Liberty for cell {cell_name}")
            if cell.name == block:
                role = "block"
            elif cell.macro:
                role = "macro"
            elif cell.clock_gate:
                role = "gate"
            elif cell.sequential:
                role = "register"
            elif not cell.outputs():
                role = "physical"
            else:
                role = "logic"
            self.names.append(name)
            self.cells.append(cell)
            self.roles.append(role)
            inputs = []
            outputs = []
            for pin, bits in connections:
                direction = cell.directions.get(pin)
                if direction is None:
                    raise Failure(f"instance {name}: cell {cell_name} has no pin {pin} in the Liberty")
                for position, bit in enumerate(bits):
                    bit = net(bit)
                    if bit is None:
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if direction in ("output", "inout"):
                        if bit in self.driver:
                            other = self.names[self.driver[bit][0]]
                            raise Failure(f"net {bit.lstrip(chr(92))} has two drivers, {other} and {name}")
                        self.driver[bit] = (index, label)
                        outputs.append(bit)
                    if direction in ("input", "inout"):
                        self.loads.setdefault(bit, []).append((index, label))
                        inputs.append(bit)
            self.inputs.append(inputs)
            self.outputs.append(outputs)

    def fanout(self, index):
        for bit in self.outputs[index]:
            yield from self.loads.get(bit, ())

    def fanin(self, index):
        for bit in self.inputs[index]:
            if bit in self.driver:
                yield self.driver[bit]


def unit_of(name, units):
    for pattern, group in units:
        match = re.match(pattern, name)
        if match:
            lane = int(match.group(1)) if match.groups() and match.group(1) and match.group(1).isdigit() else None
            return group, lane
    return None


def lane_of(name):
    match = re.match(r"g_lane\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def clock_tree(design):
    """Single-input logic cells whose every load is a clock pin or another such cell."""
    tree = set()
    changed = True
    candidates = [index for index, role in enumerate(design.roles)
                  if role == "logic" and len(design.cells[index].inputs()) == 1]
    while changed:
        changed = False
        for index in candidates:
            if index in tree:
                continue
            loads = [(load, pin) for load, pin in design.fanout(index) if design.roles[load] != "physical"]
            if loads and all(pin.split("[")[0] in design.cells[load].clock_pins or load in tree for load, pin in loads):
                tree.add(index)
                changed = True
    return tree


def cone_masks(design, starts, logic, step, endpoint):
    """Bit masks of the endpoints that each start cell reaches through logic cells.

    step(index) gives (instance, pin) pairs one level on; endpoint(instance,
    pin) gives the endpoint's bit, or None where the walk neither counts nor
    goes on.
    """
    masks = {}
    for start in starts:
        if start in masks:
            continue
        masks[start] = 0
        stack = [(start, iter(list(step(start))))]
        while stack:
            index, neighbours = stack[-1]
            advanced = False
            for neighbour, pin in neighbours:
                if neighbour in logic:
                    if neighbour not in masks:
                        masks[neighbour] = 0
                        stack.append((neighbour, iter(list(step(neighbour)))))
                        advanced = True
                        break
                    # A combinational loop, were there one, is cut here: the
                    # walk takes what a cell it has not finished holds so far.
                    masks[index] |= masks[neighbour]
                else:
                    bit = endpoint(neighbour, pin)
                    if bit is not None:
                        masks[index] |= 1 << bit
            if not advanced:
                stack.pop()
                if stack:
                    masks[stack[-1][0]] |= masks[index]
    return masks


def majority(mask, unit_masks, order):
    best = None
    for key in order:
        count = (mask & unit_masks[key]).bit_count()
        if count and (best is None or count > best[0]):
            best = (count, key)
    return best[1] if best else None


def group_instances(design, level):
    """(group, lane) of every instance."""
    config = LEVELS[level]
    group_names = [name for name, _ in config["groups"]] + [name for name, _ in COMMON_GROUPS]
    assignment = [None] * len(design.names)
    unmatched = []

    for index, role in enumerate(design.roles):
        name = design.names[index]
        if name.startswith("spare_"):
            assignment[index] = ("spare cells", None)
        elif role == "block":
            assignment[index] = ("partitions", None)
        elif role == "gate":
            assignment[index] = ("clock gates", lane_of(name))
        elif role == "physical":
            assignment[index] = ("fill and antenna cells", None)
        elif role in ("register", "macro"):
            unit = unit_of(name, config["units"])
            if unit is None:
                unmatched.append(name)
                unit = ("other", None)
            assignment[index] = unit

    tree = clock_tree(design)
    logic = set()
    for index, role in enumerate(design.roles):
        if role != "logic":
            continue
        name = design.names[index]
        if assignment[index] is not None:
            pass
        elif index in tree or name.startswith("clkbuf_"):
            assignment[index] = ("clock tree", None)
        elif re.match(r"hold\d+$", name):
            assignment[index] = ("hold-repair cells", None)
        logic.add(index)

    # Endpoint bits by (group, lane), one for each pin bit
    endpoint_bits = {}
    unit_masks = {}

    # A partition's inputs count for no unit at the top, so that the
    # partitions row holds the partitions' own power alone.
    def endpoint(index, pin):
        if design.roles[index] not in ("register", "macro", "gate"):
            return None
        key = (index, pin)
        if key not in endpoint_bits:
            endpoint_bits[key] = len(endpoint_bits)
            unit = assignment[index]
            unit_masks[unit] = unit_masks.get(unit, 0) | (1 << endpoint_bits[key])
        return endpoint_bits[key]

    def order(masks):
        return sorted(masks, key=lambda unit: (group_names.index(unit[0]), -1 if unit[1] is None else unit[1]))

    forward = cone_masks(design, sorted(logic), logic, design.fanout, endpoint)
    forward_order = order(unit_masks)
    pending = []
    for index in sorted(logic):
        if assignment[index] is not None:
            continue
        unit = majority(forward.get(index, 0), unit_masks, forward_order)
        if unit is None:
            pending.append(index)
        else:
            assignment[index] = unit

    if pending:
        start_bits = {}
        start_masks = {}

        def start(index, pin):
            if design.roles[index] not in ("register", "macro"):
                return None
            if index not in start_bits:
                start_bits[index] = len(start_bits)
                unit = assignment[index]
                start_masks[unit] = start_masks.get(unit, 0) | (1 << start_bits[index])
            return start_bits[index]

        backward = cone_masks(design, pending, logic, design.fanin, start)
        backward_order = order(start_masks)
        for index in pending:
            unit = majority(backward.get(index, 0), start_masks, backward_order)
            assignment[index] = unit if unit is not None else ("other", None)
    return assignment, unmatched


def check_instances(design, rows):
    in_netlist = dict(zip(design.names, design.cells))
    for name, (cell, _) in rows.items():
        view = in_netlist.get(name)
        if view is None:
            raise Failure(f"instance {name} ({cell}) of the power table is not in the netlist")
        if view.name != cell:
            raise Failure(f"instance {name} is a {cell} in the power table and a {view.name} in the netlist")
    for name in design.names:
        if name not in rows:
            raise Failure(f"instance {name} of the netlist is not in the power table")


def physical_only(rows, cells):
    """Instances without signal pins, which the run's own netlist leaves out."""
    names = set()
    for name, (cell, _) in rows.items():
        view = cells.get(cell)
        if view is not None and not view.directions and not view.macro:
            names.add(name)
    return names


def tabulate(level, run, netlist_path, partition_run, cells):
    config = LEVELS[level]
    run = Path(run)
    rows = read_instances(run / "power" / "instances.tsv")
    parts, notes = read_report(run / "report.json")
    netlist = read_netlist(netlist_path)
    if netlist.module != level:
        raise Failure(f"{netlist_path} holds {netlist.module}, not {level}")
    design = Design(netlist, cells, config["block"])

    # Cells without signal pins are left out of a written netlist, and only
    # those may be missing from it.
    physical = physical_only(rows, cells)
    placed = set(design.names)
    netlist_rows = {name: row for name, row in rows.items() if name not in physical or name in placed}
    check_instances(design, netlist_rows)
    assignment, unmatched = group_instances(design, level)
    groups = {name: {"mw": 0.0, "cells": 0, "lanes": {}} for name, _ in config["groups"] + COMMON_GROUPS}
    index_of = {name: index for index, name in enumerate(design.names)}

    block_mw = None
    blocks = [index for index, role in enumerate(design.roles) if role == "block"]
    if blocks:
        if partition_run is None:
            raise Failure(f"the level holds {len(blocks)} {config['block']} instances and no partition run was given")
        block_parts, _ = read_report(Path(partition_run) / "report.json")
        block_mw = block_parts["power_mw"]
        for note in notes:
            match = re.search(r"each %s counts with the ([\d.]+) mW" % config["block"], note)
            if match and abs(float(match.group(1)) - block_mw) > 0.0051:
                raise Failure(f"the top's report counts each {config['block']} at {match.group(1)} mW, "
                              f"and {partition_run} gives {block_mw:.3f} mW")

    for name, (cell, power) in rows.items():
        if name in index_of:
            group, lane = assignment[index_of[name]]
            if design.roles[index_of[name]] == "block":
                if power != 0.0:
                    raise Failure(f"instance {name} has {power:.6f} mW of its own in the power table")
                power = block_mw
        else:
            group, lane = "fill and antenna cells", None
        entry = groups[group]
        entry["mw"] += power
        entry["cells"] += 1
        entry["lanes"][lane] = entry["lanes"].get(lane, 0.0) + power

    total = sum(entry["mw"] for entry in groups.values())
    target = parts["power_mw"]
    if abs(total - target) > SUM_TOLERANCE * abs(target):
        raise Failure(f"the groups add up to {total:.4f} mW and report.json gives power_mw {target:.4f} mW "
                      f"({100 * (total - target) / target:+.3f} %, limit {100 * SUM_TOLERANCE:.1f} %)")

    result = {
        "level": level,
        "run": str(run),
        "netlist": str(netlist_path),
        "power_mw": target,
        "groups": [],
        "parts": parts,
        "partition_run": str(partition_run) if block_mw is not None else None,
        "partition_mw": block_mw,
        "partition_count": len(blocks),
        "unmatched_registers": sorted(unmatched),
    }
    for name, contents in config["groups"] + COMMON_GROUPS:
        entry = groups[name]
        lanes = None
        if config["lanes"] and entry["cells"] and None not in entry["lanes"]:
            lanes = {str(lane): entry["lanes"][lane] for lane in sorted(entry["lanes"])}
        result["groups"].append({
            "name": name,
            "contents": contents,
            "mw": entry["mw"],
            "share": entry["mw"] / target if target else 0.0,
            "cells": entry["cells"],
            "lanes": lanes,
        })
    return result


# Output

def simple_table(header, body, footer=None, text_columns=(0,)):
    columns = list(zip(*([header] + body + ([footer] if footer else []))))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for position, (cell, width) in enumerate(zip(cells, widths)):
            text.append(cell.ljust(width) if position in text_columns else cell.rjust(width))
        return "  ".join(text).rstrip()

    lines = [rule, line(header), rule] + [line(cells) for cells in body]
    if footer:
        lines += [rule.replace("=", "-"), line(footer)]
    lines.append(rule)
    return lines


def render(result):
    level = result["level"]
    lanes = sorted({lane for group in result["groups"] if group["lanes"] for lane in group["lanes"]}, key=int)
    header = ["Group"] + [f"Lane {lane} (mW)" for lane in lanes] + ["Power (mW)", "Share", "Cells", "Contents"]
    body = []
    for group in result["groups"]:
        cells = [group["name"]]
        for lane in lanes:
            value = group["lanes"].get(lane) if group["lanes"] else None
            cells.append(f"{value:.3f}" if value is not None else "")
        cells += [f"{group['mw']:.3f}", f"{100 * group['share']:.1f} %", str(group["cells"]), group["contents"]]
        body.append(cells)
    total_mw = sum(group["mw"] for group in result["groups"])
    footer = ["total"] + [""] * len(lanes) + [f"{total_mw:.3f}", f"{100 * total_mw / result['power_mw']:.1f} %",
                                              str(sum(group["cells"] for group in result["groups"])), ""]

    out = [f".. Written by scripts/power_table.py from {result['run']}; do not edit.", ""]
    out.append(f".. table:: Power of {level} by unit, sign-off run {result['run']} "
               f"({result['power_mw']:.3f} mW)")
    out.append("")
    out += ["   " + line for line in simple_table(header, body, footer, (0, len(header) - 1))]
    out.append("")
    notes = []
    if result["partition_mw"] is not None:
        notes.append(f"The partitions row counts each of the {result['partition_count']} tpg_partition instances "
                     f"at {result['partition_mw']:.3f} mW, the power of the run {result['partition_run']}.")
    if result["unmatched_registers"]:
        scopes = sorted({name.split(".")[0] for name in result["unmatched_registers"]})
        listed = scopes[0] if len(scopes) == 1 else ", ".join(scopes[:-1]) + " and " + scopes[-1]
        notes.append(f"The {len(result['unmatched_registers'])} registers or macros of {listed} "
                     f"match no unit and count as other.")
    if notes:
        out += [" ".join(notes), ""]

    parts = result["parts"]
    body = [[label, f"{parts[key]:.3f}", f"{100 * parts[key] / result['power_mw']:.1f} %"]
            for key, label in REPORT_PARTS]
    out.append(f".. table:: Sign-off's power figures of {level}, report.json of {result['run']}")
    out.append("")
    out += ["   " + line for line in simple_table(["Figure", "Power (mW)", "Share"], body)]
    out.append("")
    own = sum(parts[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    if abs(own - parts["power_mw"]) > SUM_TOLERANCE * parts["power_mw"]:
        out.append(f"Internal, switching and leakage cover the level's own cells ({own:.3f} mW); "
                   f"the macro figure also holds the partitions.")
        out.append("")
    return "\n".join(out) + "\n"


def read_result(path):
    try:
        result = json.loads(read_text(path, "table"))
        for group in result["groups"]:
            float(group["mw"])
        float(result["power_mw"])
        result["level"], result["run"]
        return result
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path}: not a table written by --json ({error})")


def render_compare(before, after):
    old = {group["name"]: group["mw"] for group in before["groups"]}
    new = {group["name"]: group["mw"] for group in after["groups"]}
    names = [group["name"] for group in after["groups"]] + [name for name in old if name not in new]
    body = []
    def difference(change):
        return f"{change:+.3f}" if round(change, 3) != 0 else "0.000"

    for name in names:
        change = new.get(name, 0.0) - old.get(name, 0.0)
        body.append([name, f"{old[name]:.3f}" if name in old else "", f"{new[name]:.3f}" if name in new else "",
                     difference(change)])
    change = after["power_mw"] - before["power_mw"]
    footer = ["total", f"{before['power_mw']:.3f}", f"{after['power_mw']:.3f}", difference(change)]
    out = [f".. table:: Power of {after['level']} by unit, before ({before['run']}) and after ({after['run']})", ""]
    out += ["   " + line for line in simple_table(["Group", "Before (mW)", "After (mW)", "Change (mW)"], body, footer)]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--run", help="sign-off run folder with power/instances.tsv and report.json")
    parser.add_argument("--netlist", help="routed netlist of the run (default: RUN/layout/final.v)")
    parser.add_argument("--partition-run", help="the partition's run whose power the top counts")
    parser.add_argument("--liberty", action="append", default=[], help="standard-cell Liberty, for pin directions")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro or hardened block")
    parser.add_argument("--rst", help="write the tables here rather than to standard output")
    parser.add_argument("--json", help="write the groups as JSON, for --compare")
    parser.add_argument("--compare", nargs="+", metavar="JSON",
                        help="OLD.json, and NEW.json or else the run given: print a before and after table")
    args = parser.parse_args()

    try:
        if args.compare and len(args.compare) > 2:
            raise Failure("--compare takes OLD.json and at most one NEW.json")
        result = None
        if args.run:
            if not args.liberty:
                raise Failure("no standard-cell Liberty given")
            cells = {}
            for path in args.liberty:
                read_liberty(path, cells, macro=False)
            for path in args.macro_liberty:
                read_liberty(path, cells, macro=True)
            netlist = args.netlist or str(Path(args.run) / "layout" / "final.v")
            result = tabulate(args.level, args.run, netlist, args.partition_run, cells)
        elif not (args.compare and len(args.compare) == 2):
            raise Failure("give --run, or --compare OLD.json NEW.json")

        if result is not None:
            text = render(result)
            if args.rst:
                Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
                Path(args.rst).write_text(text)
            elif not args.compare:
                print(text, end="")
            if args.json:
                Path(args.json).parent.mkdir(parents=True, exist_ok=True)
                Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
            print(f"power table {args.level}: {result['power_mw']:.3f} mW in {len(result['groups'])} groups, "
                  f"{sum(group['cells'] for group in result['groups'])} cells, from {args.run}", file=sys.stderr)

        if args.compare:
            before = read_result(args.compare[0])
            if len(args.compare) == 2:
                after = read_result(args.compare[1])
            else:
                after = result
            if before["level"] != args.level or after["level"] != args.level:
                raise Failure(f"the tables compared are not both of {args.level}")
            print(render_compare(before, after), end="")
        return 0
    except Failure as failure:
        print(f"FAIL power table {args.level}: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
