#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan plan, reading its DEF and the flow's settings."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

TAIL_SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
FRAME_SRAM_64 = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FRAME_SRAM_32 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
PARTITION = "tpg_partition"

MAX_CHAIN = 400
PARTITION_CHAINS = 8
TOP_CORE_CHAINS = range(32, 38)
TOP_DL_CHAINS = (38,)
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
LAYER_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")

# edge tolerance in um: pins sit up to half their length inside the die
EDGE = 1.0


class Failure(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)
        return condition


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects)
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": klass.group(1) if klass else "",
                "pins": pins,
            }
    return macros


# DEF

def section(text, name):
    match = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[unescape(name)] = {
            "master": master,
            "xy": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        pins[unescape(name)] = {
            "net": unescape(net),
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "xy": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = re.split(r"\s\+\s", rest)[0]
        nets[unescape(name)] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]

    special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", section(text, "SPECIALNETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def unescape(name):
    return name.replace("\\", "")


# geometry

def orient_rect(rect, size, orient):
    """A LEF rectangle in a placed instance's own frame, for the DEF orientations used here."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        return rect
    if orient == "FS":
        return (x0, height - y1, x1, height - y0)
    if orient == "FN":
        return (width - x1, y0, width - x0, y1)
    if orient == "S":
        return (width - x1, height - y1, width - x0, height - y0)
    raise ValueError(f"orientation {orient} is not handled")


def instance_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return (x, y, x + width, y + height)


def signal_pin_side(component, macros):
    """Side of the instance box on which its signal pins lie: N, S, E or W."""
    macro = macros[component["master"]]
    width, height = macro["size"]
    ys = []
    for use, rects in macro["pins"].values():
        if use == "SIGNAL":
            ys += [(r[1] + r[3]) / 2 for r in (orient_rect(rect, (width, height), component["orient"])
                                               for rect in rects)]
    if not ys:
        return None
    mean = sum(ys) / len(ys)
    return "N" if mean > height / 2 else "S"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bounds(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


# flow settings

def tcl_numbers(path):
    values = {}
    for match in re.finditer(r"^set (\w+) (-?[\d.]+)\s*$", Path(path).read_text(), re.M):
        values[match.group(1)] = float(match.group(2))
    return values


def tcl_word(path, name):
    match = re.search(rf"^set {name} \{{?([^}}\n]*)\}}?\s*$", Path(path).read_text(), re.M)
    return match.group(1).strip() if match else None


# connectivity

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def loads(self, net):
        return self.design["nets"].get(net, [])

    def downstream(self, net):
        """Scan inputs and ports reached from a net, through buffers and inverters."""
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    if pin.startswith("scan_out[") and self.design["pins"][pin]["direction"] == "OUTPUT":
                        found.append(("PIN", pin))
                    continue
                master = self.master(inst)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((inst, pin))
                elif BUFFER.match(master) and pin == "A":
                    output = "X" if "_buf_" in master else "Y"
                    if (inst, output) in self.pin_net:
                        todo.append(self.pin_net[(inst, output)])
        return found

    def clock_port(self, inst):
        """Port at the root of a flop's clock pin, through buffers, inverters and clock gates."""
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for cell, pin in self.loads(net):
                if cell == "PIN":
                    if self.design["pins"].get(pin, {}).get("net") == net:
                        return pin
                    continue
                master = self.master(cell)
                if (BUFFER.match(master) and pin in ("X", "Y")) or (CLOCK_GATE.match(master) and pin == "GCLK"):
                    driver = (cell, "CLK" if CLOCK_GATE.match(master) else "A")
            if driver is None:
                return None
            net = self.pin_net.get(driver)
        return None

    def chain(self, scan_in):
        """Flops of the chain that starts at a port, in order, and the port it ends on."""
        flops = []
        net = self.design["pins"][scan_in]["net"]
        for _ in range(100000):
            reached = self.downstream(net)
            if len(reached) != 1:
                return flops, None, f"{len(reached)} scan loads after {flops[-1] if flops else scan_in}"
            inst, pin = reached[0]
            if inst == "PIN":
                return flops, pin, None
            flops.append(inst)
            net = self.pin_net.get((inst, "Q"))
            if net is None:
                return flops, None, f"{inst} has no Q net"
        return flops, None, "chain does not end"


# checks

def check_macro_keepout(fail, design, macros, blocks, halo, level):
    cells = [(name, instance_box(c, macros)) for name, c in design["components"].items()
             if c["xy"] and macros.get(c["master"], {}).get("class") == "CORE"
             and not NOT_COUNTED.match(c["master"])]
    for name in blocks:
        keepout = grow(instance_box(design["components"][name], macros), halo - 0.01)
        intruders = [cell for cell, box in cells if overlaps(box, keepout)]
        fail.check(not intruders,
                   f"{level}: {len(intruders)} cells inside the {halo} um keep-out of {name}"
                   f" (first {intruders[:3]})")


def utilization(design, macros, reserve=0.0):
    area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
               for c in design["components"].values()
               if macros.get(c["master"], {}).get("class") == "CORE" and not NOT_COUNTED.match(c["master"]))
    rows = sum(length for _, _, length in design["rows"]) * 3.78
    return (area + reserve) / rows if rows else 0.0


def check_routing_layers(fail, design, flow, level, supply_layer):
    kit = Path(flow, "lib", "kit.tcl").read_text()
    match = re.search(r"set_routing_layers -signal (\w+)-(\w+)", kit)
    if fail.check(match, "routing layers are not set in flow/lib/kit.tcl"):
        fail.check(match.group(2) in SIGNAL_LAYERS, f"signal routing reaches {match.group(2)}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            fail.check(pin["layer"] == supply_layer, f"{level}: supply pin {name} on {pin['layer']}")
        else:
            fail.check(pin["layer"] in SIGNAL_LAYERS, f"{level}: port {name} on {pin['layer']}")
    highest = max((LAYER_ORDER.index(layer) for layer in design["special_layers"]), default=-1)
    fail.check(highest <= LAYER_ORDER.index(supply_layer),
               f"{level}: supply wires reach {LAYER_ORDER[highest] if highest >= 0 else None}")


def check_chains(fail, netlist, ports, clock, avoid, level):
    lengths = []
    chained = set()
    for index in ports:
        scan_in = f"scan_in[{index}]"
        if not fail.check(scan_in in netlist.design["pins"], f"{level}: no port {scan_in}"):
            continue
        flops, end, problem = netlist.chain(scan_in)
        if not fail.check(problem is None, f"{level}: chain {index}: {problem}"):
            continue
        fail.check(end == f"scan_out[{index}]", f"{level}: chain {index} ends on {end}")
        fail.check(0 < len(flops) <= MAX_CHAIN, f"{level}: chain {index} holds {len(flops)} flops")
        clocks = {netlist.clock_port(flop) for flop in flops}
        fail.check(clocks == {clock}, f"{level}: chain {index} is clocked by {sorted(map(str, clocks))}")
        if flops and avoid:
            fail.check(not fnmatch.fnmatchcase(flops[-1], avoid),
                       f"{level}: chain {index} ends on synchronizer stage {flops[-1]}")
        chained.update(flops)
        lengths.append(len(flops))
    return chained, lengths


def on_edge(pin, coordinate, value):
    return pin["xy"] is not None and abs(pin["xy"][coordinate] - value) <= EDGE


def check_partition(args, macros):
    fail = Failure()
    design = read_def(args.def_file)
    outline = tcl_numbers(Path(args.flow, "outline.tcl"))
    components = design["components"]
    llx, lly, urx, ury = bounds(design["die"])
    fail.check(len(design["die"]) == 4, "partition die is not a rectangle")

    unplaced = [name for name, c in components.items() if c["xy"] is None]
    fail.check(not unplaced, f"partition: {len(unplaced)} unplaced instances")

    # tail memories
    srams = sorted(name for name, c in components.items() if c["master"] == TAIL_SRAM)
    if fail.check(len(srams) == 2, f"partition: {len(srams)} tail memories"):
        boxes = {name: instance_box(components[name], macros) for name in srams}
        south, north = sorted(srams, key=lambda name: boxes[name][1])
        margin_y = outline["partition_margin_y"]
        fail.check(abs(boxes[south][1] - (lly + margin_y)) < 0.01, f"{south} is not flush with the south edge")
        fail.check(abs(boxes[north][3] - (ury - margin_y)) < 0.01, f"{north} is not flush with the north edge")
        for name in srams:
            fail.check(abs(boxes[name][2] - (urx - outline["partition_margin_x"])) < 0.01,
                       f"{name} is not at the east end")
        fail.check(signal_pin_side(components[south], macros) == "N", f"{south} pins do not face north into lane 0")
        fail.check(signal_pin_side(components[north], macros) == "S", f"{north} pins do not face south into lane 1")
        lanes = {name: re.search(r"lane\D?(\d)", name) for name in srams}
        if fail.check(all(lanes.values()), f"partition: tail memories {srams} name no lane"):
            fail.check(lanes[south].group(1) == "0" and lanes[north].group(1) == "1",
                       f"{south} on the south edge is not lane 0's memory")
        check_macro_keepout(fail, design, macros, srams, outline["sram_halo"], "partition")
        east_floor = boxes[south][3] + outline["sram_halo"]
    else:
        east_floor = lly

    # pins
    west = re.compile(r"^(smp_data|smp_phase|scan_in|scan_out)\b")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if west.match(name):
            fail.check(on_edge(pin, 0, llx), f"partition: {name} is not on the west edge")
        else:
            fail.check(on_edge(pin, 0, urx), f"partition: {name} is not on the east edge")
            fail.check(pin["xy"] is not None and east_floor <= pin["xy"][1] <= (lly + ury) / 2,
                       f"partition: {name} is not in the lower half of the east edge above lane 0's memory")

    # utilization at the start, with layout's reserve counted in
    if args.floorplan_def:
        start = utilization(read_def(args.floorplan_def), macros, outline["partition_layout_reserve"])
        target = outline["partition_utilization"]
        fail.check(abs(start - target) <= 0.015,
                   f"partition: starting utilization {start:.3f}, planned {target:.2f}")
        print(f"partition: starting utilization {start:.3f} (planned {target:.2f})")
    placed = utilization(design, macros)
    print(f"partition: placed utilization {placed:.3f}")

    # scan
    netlist = Netlist(design, macros)
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
    fail.check(not plain, f"partition: {len(plain)} flops without scan (first {plain[:3]})")
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    chained, lengths = check_chains(fail, netlist, range(PARTITION_CHAINS), "clk_core", None, "partition")
    fail.check(chained == flops, f"partition: {len(flops - chained)} scan flops on no chain")
    print(f"partition: chains {lengths}")

    check_routing_layers(fail, design, args.flow, "partition", "TopMetal1")
    return fail


def check_top(args, macros):
    fail = Failure()
    design = read_def(args.def_file)
    outline = tcl_numbers(Path(args.flow, "outline.tcl"))
    top_setup = Path(args.flow, "laholm_tpg", "setup.tcl")
    setup = tcl_numbers(top_setup)
    components = design["components"]
    die = design["die"]
    llx, lly, urx, ury = bounds(die)
    width, height = urx - llx, ury - lly

    # outline: an L with the neighbour in the north-east corner
    fail.check(len(die) == 6, f"top die has {len(die)} corners, not an L")
    fail.check(abs(width / height - 1.3) <= 0.01, f"top outline is {width:.1f} x {height:.1f}, not 1.3:1")
    inner = [p for p in die if llx < p[0] < urx and lly < p[1] < ury]
    if fail.check(len(inner) == 1, "top outline has no inner corner"):
        corner_x, corner_y = inner[0]
        fail.check(abs(corner_x / width - 0.6) <= 0.01, f"inner corner at x = {corner_x:.1f}, not 0.6 W")
        fail.check(abs(corner_y / height - 0.65) <= 0.01, f"inner corner at y = {corner_y:.1f}, not 0.65 H")
        fail.check((urx, ury) not in die, "the neighbour's corner is inside the die")
    else:
        corner_x, corner_y = urx, ury

    unplaced = [name for name, c in components.items() if c["xy"] is None]
    fail.check(not unplaced, f"top: {len(unplaced)} unplaced instances")

    # partitions: a column on the west side, u_part0 at the south
    parts = sorted((name for name, c in components.items() if c["master"] == PARTITION),
                   key=lambda name: [int(v) if v.isdigit() else v for v in re.split(r"(\d+)", name)])
    if fail.check(len(parts) == 4, f"top: {len(parts)} partitions"):
        boxes = [instance_box(components[name], macros) for name in parts]
        fail.check(all(components[name]["orient"] == "N" for name in parts), "top: a partition is turned")
        fail.check(len({box[0] for box in boxes}) == 1, "top: partitions are not in one column")
        fail.check(all(boxes[i][1] < boxes[i + 1][1] for i in range(3)), "top: partitions are not in order from the south")
        for i in range(3):
            gap = boxes[i + 1][1] - boxes[i][3]
            fail.check(10.0 <= gap <= 25.0, f"top: channel {gap:.2f} um between {parts[i]} and {parts[i + 1]}")
        strip_west = boxes[0][0] - llx
        strip_east = corner_x - boxes[3][2]
        fail.check(abs(strip_west - outline["west_strip"]) <= 6.0, f"top: west strip {strip_west:.1f} um")
        fail.check(abs(strip_east - outline["east_strip"]) <= 7.0, f"top: strip beside u_part3 {strip_east:.1f} um")
        fail.check(boxes[3][3] <= ury and boxes[3][1] > corner_y, "top: u_part3 is not in the north arm")
        hub_x = boxes[0][2]
        print(f"top: die {width:.2f} x {height:.2f} um, channels "
              f"{[round(boxes[i + 1][1] - boxes[i][3], 2) for i in range(3)]}, strips {strip_west:.1f} / {strip_east:.1f}")
        check_macro_keepout(fail, design, macros, parts, 1.0, "top")
    else:
        hub_x = llx

    # frame memories
    ram64 = [name for name, c in components.items() if c["master"] == FRAME_SRAM_64]
    ram32 = [name for name, c in components.items() if c["master"] == FRAME_SRAM_32]
    if fail.check(len(ram64) == 1 and len(ram32) == 1, "top: frame memories missing"):
        box64 = instance_box(components[ram64[0]], macros)
        box32 = instance_box(components[ram32[0]], macros)
        fail.check(abs(box64[1] - (lly + outline["chip_margin_y"])) < 0.01, "top: 512x64 is not flush with the south edge")
        fail.check(signal_pin_side(components[ram64[0]], macros) == "N", "top: 512x64 pins do not face north")
        fail.check(signal_pin_side(components[ram32[0]], macros) == "S", "top: 512x32 pins do not face south")
        fail.check(abs(box32[0] - box64[0]) < 0.01, "top: 512x32 is not above the 512x64's west end")
        band = box32[1] - box64[3]
        fail.check(60.0 <= band <= 80.0, f"top: band between frame memories {band:.1f} um")
        fail.check(box64[0] > hub_x, "top: frame memories are not in the hub")
        check_macro_keepout(fail, design, macros, ram64 + ram32, outline["sram_halo"], "top")

    # pins
    pins = design["pins"]

    def chain_index(name):
        match = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        return int(match.group(2)) if match else None

    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        index = chain_index(name)
        if name.startswith("smp_") or (index is not None and index < 32):
            fail.check(on_edge(pin, 0, llx), f"top: {name} is not on the west edge")
        elif name.startswith("trg_") or name == "clk_core":
            fail.check(on_edge(pin, 1, corner_y) and corner_x <= pin["xy"][0] <= corner_x + 200.0,
                       f"top: {name} is not on the neighbour's south edge near the corner")
        elif name.startswith(("ro_", "dl_")) or name == "clk_dl":
            fail.check(on_edge(pin, 0, corner_x) and corner_y <= pin["xy"][1] <= corner_y + 200.0,
                       f"top: {name} is not at the foot of the neighbour's west edge")
        else:
            fail.check(on_edge(pin, 1, lly) and hub_x < pin["xy"][0] < urx,
                       f"top: {name} is not on the south edge under the hub")

    # scan
    netlist = Netlist(design, macros)
    avoid = tcl_word(top_setup, "synchronizer_first_stage")
    fail.check(avoid, "top: no synchronizer first-stage pattern in the flow")
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
    fail.check(not plain, f"top: {len(plain)} flops without scan (first {plain[:3]})")
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    core, core_lengths = check_chains(fail, netlist, TOP_CORE_CHAINS, "clk_core", avoid, "top")
    dl, dl_lengths = check_chains(fail, netlist, TOP_DL_CHAINS, "clk_dl", avoid, "top")
    fail.check(core | dl == flops, f"top: {len(flops - core - dl)} scan flops on no chain")
    print(f"top: chains {core_lengths} clk_core, {dl_lengths} clk_dl")
    print(f"top: placed utilization {utilization(design, macros):.3f}")
    del setup

    check_routing_layers(fail, design, args.flow, "top", "TopMetal2")
    return fail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("tpg_partition", "laholm_tpg"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", default="flow")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    try:
        fail = check_partition(args, macros) if args.level == "tpg_partition" else check_top(args, macros)
    except (KeyError, ValueError, AttributeError, OSError) as error:
        print(f"FAIL {args.level}: could not read the design: {error!r}")
        return 1
    for message in fail:
        print(f"FAIL {message}")
    print(f"{args.level}: {'FAIL' if fail else 'PASS'} ({len(fail)} findings)")
    return 1 if fail else 0


if __name__ == "__main__":
    sys.exit(main())
