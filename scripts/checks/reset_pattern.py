#!/usr/bin/env python3
"""Reset pattern through the scan chains: each reset port pulsed alone in test mode, every flop unloaded and checked."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CLOCK_GATE_MODEL, Chains, read_netlist  # noqa: E402

LISTED = 10
SYNTHESIS_SUFFIX = re.compile(r"\$_\w+_$")
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe"}
UNSUPPORTED_FLOPS = {"$dffsr", "$dffsre", "$adlatch", "$dlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2"}


# Sequential cells of the Liberty: reset pin and the value that it sets

def liberty_flops(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    flops = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = re.sub(r"\btest_cell\s*\(\s*\)\s*\{.*", "", text[match.end():end], flags=re.S)
        ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
        if not ff:
            continue
        state, _, group = ff.groups()
        clear = re.search(r"\bclear\s*:\s*\"([^\"]+)\"", group)
        preset = re.search(r"\bpreset\s*:\s*\"([^\"]+)\"", group)
        outputs = {pin: function for pin, function in
                   re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", body)}
        entry = {"output": next((pin for pin, function in outputs.items() if function.strip() == state), None)}
        if clear and preset:
            entry["problem"] = "both clear and preset"
        elif clear or preset:
            expression = (clear or preset).group(1).replace(" ", "")
            pin = re.fullmatch(r"!?(\w+)'?", expression)
            entry["reset_pin"] = pin.group(1) if pin else None
            entry["reset_value"] = 0 if clear else 1
            if not pin:
                entry["problem"] = f"reset expression {expression}"
        flops[match.group(1)] = entry
    return flops


# RTL registers and their asynchronous resets

def rtl_design(rtl_dir, top, liberties, out):
    files = sorted(str(path) for path in Path(rtl_dir).glob("*.v"))
    if not files:
        raise RuntimeError(f"no Verilog in {rtl_dir}")
    script = "".join(f"read_liberty -lib {liberty}; " for liberty in liberties)
    script += f"read_slang --top {top} {' '.join(files)}; hierarchy -top {top}; proc; flatten; " \
              f"write_json {out / 'rtl.json'}"
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(out / "rtl.log", "w") as log:
        status = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT, env=environment)
    if status.returncode != 0:
        raise RuntimeError(f"the RTL did not read, see {out / 'rtl.log'}")
    return json.loads((out / "rtl.json").read_text())["modules"][top]


def bit_value(value):
    return value if value in ("0", "1") else "x"


class Evaluator:
    """Three-valued evaluation of the combinational cells of the flattened RTL."""

    def __init__(self, module, inputs):
        self.cells = module["cells"]
        self.inputs = inputs
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.drivers[bit] = (name, port, index)
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                self.ports[bit] = name
        self.memo = {}
        self.outputs = {}
        self.unknown_types = set()

    def bit(self, bit):
        if isinstance(bit, str):
            return bit_value(bit)
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.ports and bit not in self.drivers:
            value = self.inputs.get(self.ports[bit], "x")
        elif bit in self.drivers:
            name, port, index = self.drivers[bit]
            if name not in self.outputs:
                # a loop through this cell reads unknown
                self.outputs[name] = None
                self.outputs[name] = self.cell(name)
            value = "x" if self.outputs[name] is None else self.outputs[name][port][index]
        else:
            value = "x"
        self.memo[bit] = value
        return value

    def signal(self, cell, port, width=None):
        bits = [self.bit(bit) for bit in cell["connections"].get(port, [])]
        if width is not None:
            signed = int(cell["parameters"].get(f"{port}_SIGNED", "0"), 2)
            fill = bits[-1] if signed and bits else "0"
            bits = (bits + [fill] * width)[:width]
        return bits

    def cell(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        outputs = {port: len(cell["connections"][port]) for port, direction in cell.get("port_directions", {}).items()
                   if direction == "output"}
        unknown = {port: ["x"] * width for port, width in outputs.items()}
        if kind in FLOP_TYPES or not kind.startswith("$"):
            return unknown
        width = outputs.get("Y", 0)
        if kind in ("$buf", "$pos", "$not"):
            bits = self.signal(cell, "A", width)
            return {"Y": [invert(bit) for bit in bits] if kind == "$not" else bits}
        if kind in ("$and", "$or", "$xor", "$xnor"):
            left, right = self.signal(cell, "A", width), self.signal(cell, "B", width)
            return {"Y": [gate(kind, a, b) for a, b in zip(left, right)]}
        if kind in ("$mux", "$bwmux"):
            zero, one = self.signal(cell, "A"), self.signal(cell, "B")
            selects = self.signal(cell, "S")
            if kind == "$mux":
                selects = selects * len(zero)
            return {"Y": [choose(select, a, b) for select, a, b in zip(selects, zero, one)]}
        if kind in ("$logic_not", "$reduce_or", "$reduce_bool", "$reduce_and", "$logic_and", "$logic_or"):
            left = reduce_or(self.signal(cell, "A")) if kind != "$reduce_and" else reduce_and(self.signal(cell, "A"))
            if kind == "$logic_not":
                result = invert(left)
            elif kind in ("$logic_and", "$logic_or"):
                result = gate("$and" if kind == "$logic_and" else "$or", left, reduce_or(self.signal(cell, "B")))
            else:
                result = left
            return {"Y": [result] + ["0"] * (width - 1)}
        if kind in ("$eq", "$ne"):
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            differ = reduce_or([gate("$xor", a, b) for a, b in
                                zip(self.signal(cell, "A", size), self.signal(cell, "B", size))])
            return {"Y": [differ if kind == "$ne" else invert(differ)] + ["0"] * (width - 1)}
        self.unknown_types.add(kind)
        return unknown


def invert(bit):
    return {"0": "1", "1": "0"}.get(bit, "x")


def gate(kind, a, b):
    if kind == "$and":
        return "0" if "0" in (a, b) else "1" if a == b == "1" else "x"
    if kind == "$or":
        return "1" if "1" in (a, b) else "0" if a == b == "0" else "x"
    if "x" in (a, b):
        return "x"
    result = str(int(a) ^ int(b))
    return invert(result) if kind == "$xnor" else result


def choose(select, zero, one):
    if select == "0":
        return zero
    if select == "1":
        return one
    return zero if zero == one else "x"


def reduce_or(bits):
    return "1" if "1" in bits else "0" if all(bit == "0" for bit in bits) else "x"


def reduce_and(bits):
    return "0" if "0" in bits else "1" if all(bit == "1" for bit in bits) else "x"


def dependencies(cell, port, index):
    """Input bits that output bit index of a cell can depend on, per bit where the cell allows it."""
    kind = cell["type"]
    connections = cell["connections"]

    def upto(name, last):
        bits = connections.get(name, [])
        return bits[:last + 1] + (bits[-1:] if last >= len(bits) else [])

    if kind in FLOP_TYPES:
        sources = upto("D", index)[-1:] + upto("AD", index)[-1:]
        for name in ("CLK", "EN", "ARST", "ALOAD", "SRST", "CE"):
            sources += connections.get(name, [])
        return sources
    if kind in ("$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor"):
        return upto("A", index)[-1:] + upto("B", index)[-1:]
    if kind in ("$mux", "$bwmux"):
        return upto("A", index)[-1:] + upto("B", index)[-1:] + \
            (connections["S"] if kind == "$mux" else upto("S", index)[-1:])
    if kind in ("$add", "$sub"):
        return upto("A", index) + upto("B", index)
    return [bit for name, direction in cell.get("port_directions", {}).items() if direction == "input"
            for bit in connections[name]]


def live_bits(module):
    """Bits that reach an output port or a macro or cell instance of the RTL."""
    cells = module["cells"]
    drivers = {}
    roots = []
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    drivers[bit] = (name, port, index)
            elif not cell["type"].startswith("$"):
                roots += cell["connections"][port]
    for port in module["ports"].values():
        if port["direction"] != "input":
            roots += port["bits"]
    live = set()
    stack = [bit for bit in roots if not isinstance(bit, str)]
    while stack:
        bit = stack.pop()
        if bit in live:
            continue
        live.add(bit)
        if bit in drivers:
            name, port, index = drivers[bit]
            stack += [source for source in dependencies(cells[name], port, index)
                      if not isinstance(source, str) and source not in live]
    return live


def rtl_flops(module):
    """Every register bit by hierarchical name, with its reset bit, active level and value. Bits whose value
    reaches no output come back apart, since synthesis removes them."""
    live = live_bits(module)
    unread = []
    netnames = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            netnames.setdefault(tuple(net["bits"]), net)
    flops = {}
    problems = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in UNSUPPORTED_FLOPS:
            problems.append(f"{name}: {kind} is not a flop with one reset")
            continue
        if kind not in FLOP_TYPES:
            continue
        register = name[len("$driver$"):] if name.startswith("$driver$") else re.sub(r"^\$|\$\d+$", "", name)
        parameters = cell["parameters"]
        width = int(parameters["WIDTH"], 2)
        net = netnames.get(tuple(cell["connections"]["Q"]), {})
        offset, upto = net.get("offset", 0), net.get("upto", 0)
        if kind in ("$adff", "$adffe"):
            reset_bits = cell["connections"]["ARST"] * width
            active = int(parameters["ARST_POLARITY"], 2)
            values = [bit_value(bit) for bit in reversed(parameters["ARST_VALUE"])]
        elif kind in ("$aldff", "$aldffe"):
            reset_bits = cell["connections"]["ALOAD"] * width
            active = int(parameters["ALOAD_POLARITY"], 2)
            values = [bit_value(bit) for bit in cell["connections"]["AD"]]
        else:
            reset_bits, active, values = [None] * width, None, [None] * width
        for index in range(width):
            bit = offset + (width - 1 - index if upto else index)
            bit_name = register if width == 1 else f"{register}[{bit}]"
            if cell["connections"]["Q"][index] not in live:
                unread.append(bit_name)
                continue
            if values[index] == "x":
                problems.append(f"{bit_name}: its reset loads a signal, not a constant")
            flops[bit_name] = {"reset": reset_bits[index], "active": active, "value": values[index]}
    return flops, unread, problems


def buffer_drivers(module):
    drivers = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$buf", "$pos") and len(cell["connections"]["A"]) == len(cell["connections"]["Y"]):
            drivers.update(zip(cell["connections"]["Y"], cell["connections"]["A"]))
    return drivers


def reset_path(drivers, bit):
    """A reset bit and the bits that it comes from, through the buffers that the RTL read puts at module ports."""
    path = [bit]
    while path[-1] in drivers and not isinstance(drivers[path[-1]], str) and len(path) < 1000:
        path.append(drivers[path[-1]])
    return tuple(path)


def reset_name(names, path):
    """The name nearest the top of the hierarchy along a reset's path."""
    found = [name for bit in path for name in names.get(bit, [])]
    return min(found, key=lambda name: (name.count("."), len(name))) if found else f"unnamed bit {path[-1]}"


# Netlist flops by hierarchical name

def netlist_flops(modules, module, cells, prefix=()):
    found = []
    for name, (master, pins) in module.instances.items():
        if master in modules:
            found += netlist_flops(modules, modules[master], cells, prefix + (name,))
        elif master in cells:
            found.append((prefix + (name,), master, pins))
    return found


def rtl_name(path):
    return ".".join(path[:-1] + (SYNTHESIS_SUFFIX.sub("", path[-1]),))


def testbench(module, width, length, steps, pulses, reset_ports, clocks):
    clock_regs = "\n".join(f"  reg {clock} = 1'b0;" for clock in clocks)
    reset_regs = "\n".join(f"  reg {port} = 1'b1;" for port in reset_ports)
    all_high = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    all_low = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    pins = []
    for port in sorted({re.sub(r"\[\d+\]$", "", name) for name, _ in module.ports}):
        direction = module.directions[module.bit_names(port)[0]]
        if port in ("scan_in", "scan_out") or port in clocks or port in reset_ports:
            pins.append(f".{port}({port})")
        elif direction == "output":
            pins.append(f".{port}()")
        elif port in ("scan_en", "test_mode"):
            pins.append(f".{port}(1'b1)")
        else:
            pins.append(f".{port}('0)")
    sequence = ["    shift_pattern(0);"]
    for step, (_, ports) in enumerate(pulses):
        if ports:
            low = " ".join(f"{port} = 1'b0;" for port in ports)
            high = " ".join(f"{port} = 1'b1;" for port in ports)
            sequence += [f"    #20 {low}", f"    #40 {high}", "    #20;"]
        sequence.append(f"    shift_pattern({step + 1});")
    connection_text = ",\n    ".join(pins)
    sequence_text = "\n".join(sequence)
    return f"""`timescale 1ns/1ps
module reset_pattern_tb;
{clock_regs}
{reset_regs}
  reg [{width - 1}:0] load [0:{steps * length - 1}];
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  integer cycle;

  {module.name} dut (
    {connection_text}
  );

  task shift_pattern(input integer step);
    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin
      scan_in = load[step * {length} + cycle];
      #10;
      $display("OUT %0d %0d %h", step, cycle, scan_out);
      #10 {all_high}
      #20 {all_low}
    end
  endtask

  initial begin
    $readmemh("load.hex", load);
{sequence_text}
    $display("PATTERN DONE");
    $finish;
  end
endmodule
"""


def parse_pulse(text, reset_ports):
    name, _, ports = text.partition("=")
    ports = [port for port in ports.split(",") if port] if ports else []
    unknown = [port for port in ports if port not in reset_ports]
    if not name or not ports or unknown:
        raise ValueError(f"--pulse {text}: give NAME=PORT[,PORT] with reset ports of the netlist {reset_ports}")
    return name, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="standard cells")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro, for the RTL read")
    parser.add_argument("--model", action="append", default=[], help="Verilog of a macro")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL that the netlist was built from")
    parser.add_argument("--pulse", action="append", required=True, metavar="NAME=PORT[,PORT]",
                        help="reset ports pulsed low together, in the order given")
    parser.add_argument("--build", required=True, help="two-state simulator build command, without files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.model + args.macro_liberty + [args.liberty]:
        if not Path(path).is_file():
            print(f"FAIL reset pattern: missing {path}")
            return 1
    if not Path(args.rtl).is_dir():
        print(f"FAIL reset pattern: missing RTL folder {args.rtl}")
        return 1
    failures = []

    # netlist, chains and flops
    try:
        modules = read_netlist(args.netlist)
    except ValueError as error:
        print(f"FAIL reset pattern: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL reset pattern: no module {args.top}")
        return 1
    top = modules[args.top]
    cells = liberty_flops(args.liberty)
    reset_ports = [name for name, direction in top.ports if direction == "input" and name.startswith("rst")]
    clocks = [name for name, direction in top.ports if direction == "input" and name.startswith("clk")]
    try:
        pulses = [parse_pulse(text, reset_ports) for text in args.pulse]
    except ValueError as error:
        print(f"FAIL reset pattern: {error}")
        return 1
    pulses = [("none", [])] + pulses

    chain_count = len(top.bit_names("scan_in"))
    chains = Chains(modules)
    expected_chains = []
    for chain in range(chain_count):
        members, inverted, end, problem = chains.trace(top, f"scan_in[{chain}]")
        if problem or end != f"scan_out[{chain}]":
            print(f"FAIL reset pattern: chain {chain}: {problem or f'ends on {end}'} after {len(members)} flops")
            return 1
        expected_chains.append((members, inverted))
    placed = {}
    for chain, (members, _) in enumerate(expected_chains):
        for position, (path, polarity) in enumerate(members):
            placed[tuple(path)] = (chain, position, polarity)

    flops = netlist_flops(modules, top, cells)
    spares = [path for path, _, _ in flops if path[-1].startswith("spare_")]
    unchained = [path for path, _, _ in flops if path not in placed and not path[-1].startswith("spare_")]
    (out / "spares.txt").write_text("".join(f"{'/'.join(path)}{' chained' if path in placed else ''}\n"
                                            for path in spares))
    spares_chained = sum(path in placed for path in spares)
    print(f"reset pattern {args.top}: {len(flops)} flops, {len(placed)} on {chain_count} chains, "
          f"{len(spares)} spare flops set aside{f', {spares_chained} of them chained' if spares_chained else ''} "
          f"(listed in {out / 'spares.txt'})")
    if unchained:
        (out / "unchained.txt").write_text("".join(f"{'/'.join(path)}\n" for path in unchained))
        failures.append(f"{len(unchained)} flops on no chain, whose reset no pattern sees: "
                        f"{', '.join('/'.join(path) for path in unchained[:LISTED])}")
    for path, master, pins in flops:
        cell = cells[master]
        if cell.get("problem") or "reset_pin" not in cell or cell["output"] != "Q":
            failures.append(f"{'/'.join(path)}: cell {master} has no single reset on Q "
                            f"({cell.get('problem', 'no clear or preset')})")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # RTL registers and the pulses that reset them
    liberties = [args.liberty] + args.macro_liberty
    try:
        module = rtl_design(args.rtl, args.top, liberties, out)
    except RuntimeError as error:
        print(f"FAIL reset pattern: {error}")
        return 1
    rtl, unread, problems = rtl_flops(module)
    failures += problems
    (out / "rtl_removed.txt").write_text("".join(f"{name}\n" for name in unread))
    registers = sorted({re.sub(r"\[\d+\]$", "", name) for name in unread})
    print(f"reset pattern RTL {args.top}: {len(unread)} register bits whose value reaches no output or macro, "
          f"which synthesis removes, left out: {', '.join(registers[:LISTED])}"
          f"{' and more' if len(registers) > LISTED else ''} (listed in {out / 'rtl_removed.txt'})")
    inverted = [name for name, entry in rtl.items() if entry["value"] == "1"]
    if inverted:
        print(f"reset pattern RTL {args.top}: {len(inverted)} register bits reset to 1, such as "
              f"{', '.join(inverted[:3])}; their flops are checked against the cell's own reset value")
    top_ports = set(module["ports"])
    if "test_mode" not in top_ports:
        failures.append("the RTL has no test_mode port")
    missing_ports = [port for port in reset_ports if port not in top_ports]
    if missing_ports:
        failures.append(f"the RTL lacks the netlist's reset ports {missing_ports}")
    missing_ports = [port for port in top_ports if port.startswith("rst") and port not in reset_ports]
    if missing_ports:
        failures.append(f"the netlist lacks the RTL's reset ports {missing_ports}")
    classes = {}
    unknown_types = set()
    for step, (name, ports) in enumerate(pulses):
        inputs = {port: "0" if port in ports else "1" for port in reset_ports}
        inputs["test_mode"] = "1"
        evaluator = Evaluator(module, inputs)
        for flop, entry in rtl.items():
            if entry["reset"] is None:
                state = "kept"
            else:
                level = evaluator.bit(entry["reset"])
                state = "x" if level == "x" else "reset" if int(level) == entry["active"] else "kept"
            classes.setdefault(flop, []).append(state)
        unknown_types |= evaluator.unknown_types
    if unknown_types:
        print(f"reset pattern: cells not evaluated in the RTL (their outputs taken as unknown): "
              f"{sorted(unknown_types)}")
    undecided = sorted(flop for flop, states in classes.items() if "x" in states)
    if undecided:
        failures.append(f"{len(undecided)} RTL registers whose reset in test mode does not follow from the reset "
                        f"ports alone: {', '.join(undecided[:LISTED])}")
    idle_reset = sorted(flop for flop, states in classes.items() if states[0] == "reset")
    if idle_reset:
        failures.append(f"{len(idle_reset)} RTL registers held in reset with every reset port high: "
                        f"{', '.join(idle_reset[:LISTED])}")

    # reset net of every RTL register, and the pulses that assert it
    drivers = buffer_drivers(module)
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                names.setdefault(bit, []).append(name)
    paths = {}
    nets = {}
    with open(out / "rtl_flops.txt", "w") as file:
        for flop, entry in sorted(rtl.items()):
            path = None if entry["reset"] is None else reset_path(drivers, entry["reset"])
            if path not in paths:
                paths[path] = "none" if path is None else reset_name(names, path)
            asserted = "+".join(pulses[step][0] for step, state in enumerate(classes[flop]) if state == "reset")
            file.write(f"{flop} {paths[path]} {asserted or 'no pulse'}\n")
            nets[(paths[path], asserted)] = nets.get((paths[path], asserted), 0) + 1
    for (net, asserted), count in sorted(nets.items(), key=lambda item: -item[1]):
        print(f"reset pattern RTL {args.top}: {count} register bits reset from {net}, "
              f"asserted by {asserted or 'no pulse'}")

    # name match, both ways
    by_name = {}
    for path, master, pins in flops:
        if path[-1].startswith("spare_"):
            continue
        name = rtl_name(path)
        if name not in rtl and f"{name}[0]" in rtl:
            name = f"{name}[0]"
        by_name.setdefault(name, []).append(path)
    extra = sorted(name for name in by_name if name not in rtl)
    lost = sorted(name for name in rtl if name not in by_name)
    doubled = sorted(name for name, paths in by_name.items() if len(paths) > 1)
    with open(out / "unmatched.txt", "w") as file:
        file.writelines(f"netlist {name}\n" for name in extra)
        file.writelines(f"rtl {name}\n" for name in lost)
        file.writelines(f"doubled {name}\n" for name in doubled)
    print(f"reset pattern {args.top}: {len(rtl)} RTL register bits, {len(by_name)} netlist flops matched by name, "
          f"{len(extra)} netlist flops and {len(lost)} RTL bits without a match, {len(doubled)} names doubled")
    if extra:
        failures.append(f"{len(extra)} netlist flops without an RTL register: {', '.join(extra[:LISTED])}")
    if lost:
        failures.append(f"{len(lost)} RTL register bits without a netlist flop: {', '.join(lost[:LISTED])}")
    if doubled:
        failures.append(f"{len(doubled)} RTL register bits on more than one netlist flop: "
                        f"{', '.join(doubled[:LISTED])}")
    for step, (name, _) in enumerate(pulses[1:], 1):
        if not any(states[step] == "reset" for states in classes.values()):
            failures.append(f"pulse {name} resets no register of the RTL")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # loads: every chained flop to the opposite of its cell's reset value
    length = max(len(members) for members, _ in expected_chains)
    steps = len(pulses) + 1
    chained = []
    for path, master, pins in flops:
        if path in placed and not path[-1].startswith("spare_"):
            chain, position, polarity = placed[path]
            chained.append((path, chain, position, polarity, cells[master]["reset_value"]))
    words = [0] * length
    for path, chain, position, polarity, reset_value in chained:
        words[length - 1 - position] |= ((1 - reset_value) ^ polarity) << chain
    (out / "load.hex").write_text("".join(f"{word:x}\n" for word in words * steps))
    (out / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
    cells_model = out / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; "
                    f"write_verilog -noattr {cells_model}"], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    (out / "reset_pattern_tb.sv").write_text(testbench(top, chain_count, length, steps, pulses, reset_ports, clocks))

    # simulation
    files = [str(out / "reset_pattern_tb.sv"), str(cells_model), str(out / "clock_gate.v")] + args.model + \
        args.netlist
    build = shlex.split(args.build) + ["--top-module", "reset_pattern_tb", "-Mdir", str(out / "obj")] + files
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL reset pattern: the simulator build failed, see {out / 'build.log'}")
            return 1
    run = subprocess.run([str(out / "obj" / "Vreset_pattern_tb"), f"+verilator+seed+{args.seed}",
                          "+verilator+rand+reset+2"], cwd=out, capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    unloads = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "OUT":
            unloads[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
    if run.returncode != 0 or "PATTERN DONE" not in run.stdout or len(unloads) != steps * length:
        print(f"FAIL reset pattern: the simulation did not finish, see {out / 'run.log'}")
        return 1

    # unloaded state: flop p of a chain of length n reaches scan_out in
    # unload cycle n - 1 - p
    lengths = [len(members) for members, _ in expected_chains]
    ends = [inverted for _, inverted in expected_chains]
    report = []
    for step, (pulse, ports) in enumerate(pulses):
        mismatches = []
        counts = {"reset": 0, "kept": 0}
        for path, chain, position, polarity, reset_value in chained:
            word = unloads[(step + 1, lengths[chain] - 1 - position)]
            seen = ((word >> chain) & 1) ^ ends[chain] ^ polarity
            state = classes[rtl_name(path)] if rtl_name(path) in classes else classes[f"{rtl_name(path)}[0]"]
            expected = reset_value if state[step] == "reset" else 1 - reset_value
            counts[state[step]] += 1
            report.append(f"{pulse} {'/'.join(path)} {state[step]} {expected} {seen}\n")
            if seen != expected:
                wanted = "its reset value" if state[step] == "reset" else "its loaded value"
                mismatches.append((re.sub(r"\[\d+\]", "", rtl_name(path)),
                                   f"{'/'.join(path)} reads {seen}, not {wanted} {expected}"))
        what = f"pulse {pulse} ({', '.join(ports)} low)" if ports else "no pulse"
        print(f"reset pattern {args.top}, {what}: {counts['reset']} flops to reset, {counts['kept']} to keep, "
              f"{len(mismatches)} differ")
        for _, mismatch in mismatches[:LISTED]:
            print(f"FAIL {what}: {mismatch}")
        registers = {}
        for register, _ in mismatches:
            registers[register] = registers.get(register, 0) + 1
        for register, count in sorted(registers.items(), key=lambda item: -item[1])[:LISTED]:
            print(f"reset pattern {args.top}, {what}: {count} differ in {register}")
        if mismatches:
            failures.append(f"{what}: {len(mismatches)} of {len(chained)} flops differ")
    (out / "flops.txt").write_text("".join(report))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"reset pattern {args.top}: {len(pulses) - 1} pulses through {chain_count} chains, {len(chained)} flops "
          f"(each flop's state listed in {out / 'flops.txt'}): {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
