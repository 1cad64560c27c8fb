#!/usr/bin/env python3
"""Scan test of a gate netlist: a flush through every chain, then captures checked against the functional next state."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|assign)\b")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\s+)?(\[[^\]]+\])?\s*([\w\s,]+);", re.M)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

# The Liberty models leave out the latch-based clock gate.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# The reference's cells ignore the scan inputs, so that its next state never
# goes through the scan path that the capture is meant to test.
FUNCTIONAL_CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

PATTERN_MARGIN = 160
CAPTURES_PER_DOMAIN = 8
MIN_CHANGED = 0.10
LISTED = 10


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)] if text else []


def identifier(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}
        self.sources = {}

    def bit_names(self, port):
        return [name for name, _ in self.ports if re.fullmatch(rf"{re.escape(port)}(\[\d+\])?", name)]


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                statement = " ".join(statement.split())
                port = PORT.match(statement)
                if port:
                    direction, high, low, name = port.groups()
                    bits = [name] if high is None else [
                        f"{name}[{bit}]" for bit in range(int(high), int(low) - 1, -1 if int(high) >= int(low) else 1)]
                    for bit in bits:
                        module.ports.append((bit, direction))
                        module.directions[bit] = direction
                    continue
                if statement.startswith("assign "):
                    left, right = statement[len("assign "):].split("=", 1)
                    module.aliases.setdefault(net_name(right), []).append(net_name(left))
                    module.sources[net_name(left)] = net_name(right)
                    continue
                if not statement or DECLARATION.match(statement):
                    continue
                instance = INSTANCE.match(statement)
                if not instance:
                    raise ValueError(f"{module.name}: unparsed statement '{statement[:80]}'")
                master, name, body = instance.groups()
                pins = {}
                for pin, nets in PIN.findall(body):
                    nets = net_list(nets)
                    pins[pin] = nets
                    for index, net in enumerate(nets):
                        module.loads.setdefault(net, []).append((net_name(name), pin, index))
                module.instances[net_name(name)] = (master, pins)
            modules[module.name] = module
    return modules


class Chains:
    """Chains by following SCD, buffers, inverters and hardened blocks, with each flop's place and polarity."""

    def __init__(self, modules):
        self.modules = modules
        self.chained = {}

    def scan_loads(self, module, net, inverted=False, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for alias in module.aliases.get(net, []):
            found += self.scan_loads(module, alias, inverted, seen)
        if module.directions.get(net) == "output" and net.startswith("scan_out"):
            found.append(("port", net, inverted))
        for inst, pin, index in module.loads.get(net, []):
            master, pins = module.instances[inst]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", inst, inverted))
            elif BUFFER.match(master) and pin == "A":
                found += self.scan_loads(module, pins["X"][0], inverted, seen)
            elif INVERTER.match(master) and pin == "A":
                found += self.scan_loads(module, pins["Y"][0], not inverted, seen)
            elif master in self.modules and pin == "scan_in":
                found.append(("block", (inst, index), inverted))
        return found

    def trace(self, module, port):
        """Flops from an input port to the scan output it reaches, each with the
        polarity of its SCD against the port, and the polarity at the output."""
        members = []
        inverted = False
        net = port
        for _ in range(100000):
            reached = self.scan_loads(module, net)
            if len(reached) != 1:
                return members, inverted, None, f"{len(reached)} scan loads on net {net}"
            kind, what, flipped = reached[0]
            inverted ^= flipped
            if kind == "port":
                return members, inverted, what, None
            if kind == "flop":
                members.append(([what], inverted))
                self.chained.setdefault(module.name, set()).add(what)
                net = module.instances[what][1]["Q"][0]
                continue
            inst, index = what
            master, pins = module.instances[inst]
            block = self.modules[master]
            width = len(pins["scan_in"])
            bit = width - 1 - index
            inner, inner_inverted, end, problem = self.trace(block, f"scan_in[{bit}]")
            if problem:
                return members, inverted, None, f"{inst}: {problem}"
            members += [([inst] + path, inverted ^ polarity) for path, polarity in inner]
            inverted ^= inner_inverted
            end_bit = int(re.search(r"\[(\d+)\]", end).group(1))
            outputs = pins["scan_out"]
            net = outputs[len(outputs) - 1 - end_bit]
        return members, inverted, None, "chain does not end"


def clock_port(module, net):
    """Input port that a clock net comes from, through buffers, inverters and clock gates."""
    drivers = getattr(module, "clock_drivers", None)
    if drivers is None:
        drivers = dict(module.sources)
        for master, pins in module.instances.values():
            output, source = ("X", "A") if BUFFER.match(master) else ("Y", "A") if INVERTER.match(master) \
                else ("GCLK", "CLK") if CLOCK_GATE.match(master) else (None, None)
            if pins.get(output) and pins.get(source):
                drivers[pins[output][0]] = pins[source][0]
        module.clock_drivers = drivers
    for _ in range(1000):
        if module.directions.get(net) == "input":
            return net
        if net not in drivers:
            return None
        net = drivers[net]
    return None


def flop_clock(modules, top, path):
    """Top-level clock port of a flop given by its instance path."""
    scope = [top]
    for inst in path[:-1]:
        scope.append(modules[scope[-1].instances[inst][0]])
    net = scope[-1].instances[path[-1]][1]["CLK"][0]
    for depth in range(len(scope) - 1, -1, -1):
        port = clock_port(scope[depth], net)
        if port is None:
            return None
        if depth == 0:
            return port
        pins = scope[depth - 1].instances[path[depth - 1]][1]
        net = pins.get(port, [None])[0]
        if net is None:
            return None
    return None


def input_values(module, zero_prefixes, generator):
    """Value of every functional input for one capture, zero where the tester holds it zero."""
    values = {}
    for port in sorted({re.sub(r"\[\d+\]$", "", name) for name, _ in module.ports}):
        bits = module.bit_names(port)
        if module.directions[bits[0]] != "input" or port in ("scan_in", "scan_en", "test_mode"):
            continue
        if port.startswith("clk") or port.startswith("rst"):
            continue
        value = 0 if any(port.startswith(prefix) for prefix in zero_prefixes) else generator.getrandbits(len(bits))
        values[port] = (len(bits), value)
    return values


def connections(module, scan_en):
    pins = []
    for port in sorted({re.sub(r"\[\d+\]$", "", name) for name, _ in module.ports}):
        direction = module.directions[module.bit_names(port)[0]]
        if port in ("scan_in", "scan_out") or port.startswith("clk"):
            pins.append(f".{port}({port})")
        elif direction == "output":
            pins.append(f".{port}()")
        elif port == "scan_en":
            pins.append(f".{port}({scan_en})")
        elif port == "test_mode" or port.startswith("rst"):
            pins.append(f".{port}(1'b1)")
        else:
            pins.append(f".{port}({port})")
    return ",\n    ".join(pins)


def input_regs(values):
    return "\n".join(f"  reg [{width - 1}:0] {port} = {width}'h{value:x};" for port, (width, value) in values.items())


def input_settings(values):
    return " ".join(f"{port} = {width}'h{value:x};" for port, (width, value) in values.items())


def testbench(module, width, flush, load, domains, clocks, values):
    """Flush, then for each capture a load, scan_en low, one pulse of its clock, scan_en high, and the unload.
    The functional inputs take each capture's values for its load and hold them through the capture."""
    clock_regs = "\n".join(f"  reg {clock} = 1'b0;" for clock in clocks)
    all_high = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    all_low = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    captures = []
    for index, domain in enumerate(domains):
        captures.append(f"""    {input_settings(values[index])}
    shift_pattern({index});
    #10 scan_en = 1'b0;
    #10 {domain} = 1'b1;
    #20 {all_low}
    #10 scan_en = 1'b1;""")
    capture_text = "\n".join(captures)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
{clock_regs}
{input_regs(values[0])}
  reg scan_en = 1'b1;
  reg [{width - 1}:0] pattern [0:{flush - 1}];
  reg [{width - 1}:0] load [0:{(len(domains) + 1) * load - 1}];
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  integer cycle;

  {module.name} dut (
    {connections(module, "scan_en")}
  );

  task shift_pattern(input integer capture);
    for (cycle = 0; cycle < {load}; cycle = cycle + 1) begin
      scan_in = load[capture * {load} + cycle];
      #10;
      $display("CAP %0d %0d %h", capture, cycle, scan_out);
      #10 {all_high}
      #20 {all_low}
    end
  endtask

  initial begin
    $readmemh("pattern.hex", pattern);
    $readmemh("load.hex", load);
    for (cycle = 0; cycle < {flush}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #10;
      $display("OUT %0d %h", cycle, scan_out);
      #10 {all_high}
      #20 {all_low}
    end
    $display("SHIFT DONE");
{capture_text}
    shift_pattern({len(domains)});
    $display("CAPTURE DONE");
    $finish;
  end
endmodule
"""


def reference_bench(module, width, flops, domains, clocks, values):
    """Each flop loaded directly, scan_en held low, one pulse of the capture's clock, every flop read back."""
    clock_regs = "\n".join(f"  reg {clock} = 1'b0;" for clock in clocks)
    references = ["dut." + ".".join(identifier(part) for part in path) + ".IQ" for path in flops]
    loads = "\n".join(f"      {name} = state[base + {index}];" for index, name in enumerate(references))
    reads = "\n".join(f"      $display(\"REF %0d {index} %b\", capture, {name});"
                      for index, name in enumerate(references))
    captures = []
    for index, domain in enumerate(domains):
        captures.append(f"""    {input_settings(values[index])}
    #10 load_state({index * len(flops)});
    #10 {domain} = 1'b1;
    #20 {domain} = 1'b0;
    #10 read_state({index});""")
    capture_text = "\n".join(captures)
    return f"""`timescale 1ns/1ps
module scan_capture_reference;
{clock_regs}
{input_regs(values[0])}
  reg state [0:{len(domains) * len(flops) - 1}];
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;

  {module.name} dut (
    {connections(module, "1'b0")}
  );

  task load_state(input integer base);
    begin
{loads}
    end
  endtask

  task read_state(input integer capture);
    begin
{reads}
    end
  endtask

  initial begin
    $readmemb("state.bin", state);
{capture_text}
    $display("REFERENCE DONE");
    $finish;
  end
endmodule
"""


def functional_cells(cells_text):
    """The Liberty cell models with every scan flop taking D alone."""
    text = cells_text
    for match in list(re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\);.*?\bendmodule\b", cells_text, re.S)):
        name, ports = match.group(1), [port.strip() for port in match.group(2).split(",")]
        if not SCAN_FLOP.match(name):
            continue
        outputs = [port for port in ports if port in ("Q", "Q_N")]
        lines = [f"module {name}({', '.join(ports)});"]
        lines += [f"  {'output' if port in outputs else 'input'} {port};" for port in ports]
        lines += ["  reg IQ;", "  always @(posedge CLK, negedge RESET_B)", "    if (!RESET_B) IQ <= 1'b0;",
                  "    else IQ <= D;", "  assign Q = IQ;"]
        if "Q_N" in outputs:
            lines.append("  assign Q_N = ~IQ;")
        lines.append("endmodule")
        text = text.replace(match.group(0), "\n".join(lines))
    return text


def macro_stubs(model_paths, names):
    """Each macro with its ports alone and its outputs unknown: the reference does not know what an SRAM reads."""
    stubs = []
    for path in model_paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            if match.group(1) not in names:
                continue
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            lines = [f"module {match.group(1)}({', '.join(ports)});"]
            for direction, bits, names_text in MODEL_PORT.findall(match.group(3)):
                for port in (name.strip() for name in names_text.split(",")):
                    if port in ports:
                        lines.append(f"  {direction} {bits} {port};")
                        if direction == "output":
                            lines.append(f"  assign {port} = 'x;")
            lines.append("endmodule")
            stubs.append("\n".join(lines))
    return "\n\n".join(stubs) + "\n"


def run_flush(outputs, expected, patterns, cycles):
    failures = []
    for chain, (members, inverted) in enumerate(expected):
        length = len(members)
        sent = patterns[chain]
        seen = [(outputs[cycle] >> chain) & 1 for cycle in range(cycles)]
        delays = [delay for delay in range(cycles - PATTERN_MARGIN // 2)
                  if all(seen[cycle] == sent[cycle - delay] ^ inverted for cycle in range(delay, cycles))]
        status = "ok" if delays == [length] else "FAIL"
        print(f"{status} chain {chain}: {length} flops{' inverted' if inverted else ''}, "
              f"pattern out after {delays if delays else 'no delay'} cycles")
        if delays != [length]:
            failures.append(f"chain {chain} gave delays {delays}, not {length}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog of a macro")
    parser.add_argument("--build", required=True, help="two-state simulator build command, without files")
    parser.add_argument("--simulator", required=True, help="four-state simulator command of the reference")
    parser.add_argument("--zero", action="append", default=[], help="prefix of inputs held at zero")
    parser.add_argument("--captures", type=int, default=CAPTURES_PER_DOMAIN, help="captures of each clock")
    parser.add_argument("--min-changed", action="append", default=[], metavar="CLOCK=SHARE",
                        help=f"share of a clock's compared flop states that its captures must change "
                             f"together ({MIN_CHANGED:.0%} where not given)")
    parser.add_argument("--invert-expected", type=int, default=0,
                        help="invert the expected state of this many flops of the first capture")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.model + [args.liberty]:
        if not Path(path).is_file():
            print(f"FAIL scan shift: missing {path}")
            return 1

    # chains in the netlist
    try:
        modules = read_netlist(args.netlist)
    except ValueError as error:
        print(f"FAIL scan shift: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL scan shift: no module {args.top}")
        return 1
    top = modules[args.top]
    chains = Chains(modules)
    expected = []
    failures = []
    for chain in range(args.chains):
        port = f"scan_in[{chain}]"
        if port not in top.directions:
            failures.append(f"no port {port}")
            expected.append(None)
            continue
        members, inverted, end, problem = chains.trace(top, port)
        if problem or end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: {problem or f'ends on {end}'} after {len(members)} flops")
            expected.append(None)
        else:
            expected.append((members, inverted))
    # Spare flops stay off the chains until a fix uses one (the spare check)
    for name, module in modules.items():
        flops = {inst for inst, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
        spares = {inst for inst in flops if inst.lstrip("\\").startswith("spare_")}
        loose = flops - spares - chains.chained.get(name, set())
        if spares:
            print(f"scan shift {name}: {len(spares)} spare flops set aside")
        if flops and loose:
            failures.append(f"{name}: {len(loose)} scan flops on no chain, such as {sorted(loose)[:3]}")
    if any(item is None for item in expected):
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # clock of every chained flop
    clocks = sorted(name for name, direction in top.ports if name.startswith("clk") and direction == "input")
    flops = []
    for chain, (members, _) in enumerate(expected):
        for position, (path, polarity) in enumerate(members):
            flops.append((chain, position, path, polarity, flop_clock(modules, top, path)))
    untraced = [flop for flop in flops if flop[4] not in clocks]
    if untraced:
        print(f"FAIL scan capture: {len(untraced)} flops with no clock port traced, such as "
              f"{['/'.join(flop[2]) for flop in untraced[:3]]}")
        return 1
    (out / "flops.txt").write_text("".join(f"{chain} {position} {clock} {'/'.join(path)}\n"
                                           for chain, position, path, _, clock in flops))
    for clock in clocks:
        print(f"scan capture {args.top}: {sum(flop[4] == clock for flop in flops)} flops on {clock}")
    domains = [clock for _ in range(args.captures) for clock in clocks
               if any(flop[4] == clock for flop in flops)]
    min_changed = {clock: MIN_CHANGED for clock in clocks}
    for setting in args.min_changed:
        clock, _, share = setting.partition("=")
        if clock not in clocks:
            print(f"FAIL scan capture: --min-changed {setting} names no clock port")
            return 1
        min_changed[clock] = float(share)

    # cell models
    cells = out / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; "
                    f"write_verilog -noattr {cells}"], check=True)
    (out / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
    (out / "functional_cells.v").write_text(functional_cells(cells.read_text()) + FUNCTIONAL_CLOCK_GATE_MODEL)
    macros = {master for module in modules.values() for master, _ in module.instances.values()}
    (out / "macro_stubs.v").write_text(macro_stubs(args.model, macros))

    # flush pattern, capture loads and fixed inputs
    longest = max(len(members) for members, _ in expected)
    cycles = longest + PATTERN_MARGIN
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(args.chains)]
    with open(out / "pattern.hex", "w") as file:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(args.chains))
            file.write(f"{word:x}\n")
    loads = [generator.getrandbits(args.chains) for _ in range((len(domains) + 1) * longest)]
    (out / "load.hex").write_text("".join(f"{word:x}\n" for word in loads))
    values = [input_values(top, args.zero, generator) for _ in domains]

    # state that each capture shifts in: flop p of a chain holds the bit sent
    # longest - 1 - p cycles into the load, through the chain's inverters
    loaded = [[((loads[capture * longest + longest - 1 - position] >> chain) & 1) ^ polarity
               for chain, position, _, polarity, _ in flops] for capture in range(len(domains))]
    with open(out / "state.bin", "w") as file:
        for state in loaded:
            file.write("".join(f"{bit}\n" for bit in state))
    (out / "scan_shift_tb.sv").write_text(testbench(top, args.chains, cycles, longest, domains, clocks, values))
    (out / "reference_tb.sv").write_text(reference_bench(top, args.chains, [flop[2] for flop in flops],
                                                         domains, clocks, values))

    # scan simulation: build and run
    files = [str(out / "scan_shift_tb.sv"), str(cells), str(out / "clock_gate.v")] + args.model + args.netlist
    build = shlex.split(args.build) + ["--top-module", "scan_shift_tb", "-Mdir", str(out / "obj")] + files
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL scan shift: the simulator build failed, see {out / 'build.log'}")
            return 1
    run = subprocess.run([str(out / "obj" / "Vscan_shift_tb"), f"+verilator+seed+{args.seed}",
                          "+verilator+rand+reset+2"], cwd=out, capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    outputs = {}
    unloads = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            outputs[int(fields[1])] = int(fields[2], 16)
        elif len(fields) == 4 and fields[0] == "CAP":
            unloads[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout or len(outputs) != cycles:
        print(f"FAIL scan shift: the simulation did not finish, see {out / 'run.log'}")
        return 1

    # delay of each chain: scan_out at cycle t equals scan_in at cycle t - length
    failures += run_flush(outputs, expected, patterns, cycles)
    print(f"scan shift {args.top}: {args.chains} chains, {len(flops)} flops, {cycles} cycles: "
          f"{'FAIL' if failures else 'PASS'}")
    if "CAPTURE DONE" not in run.stdout or len(unloads) != (len(domains) + 1) * longest:
        failures.append(f"scan capture: the simulation did not finish its captures, see {out / 'run.log'}")
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # reference: the same netlist, loaded directly and clocked once
    (out / "reference.f").write_text("\n".join([str(out / "reference_tb.sv"), str(out / "functional_cells.v"),
                                                str(out / "macro_stubs.v")] +
                                               [str(Path(netlist).resolve()) for netlist in args.netlist]) + "\n")
    command = shlex.split(args.simulator) + ["-f", str(out / "reference.f"), "--top", "scan_capture_reference"]
    reference = subprocess.run(command, cwd=out, capture_output=True, text=True)
    (out / "reference.log").write_text(reference.stdout + reference.stderr)
    next_state = {}
    for line in reference.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "REF":
            next_state[(int(fields[1]), int(fields[2]))] = fields[3].lower()
    if reference.returncode != 0 or "REFERENCE DONE" not in reference.stdout or \
            len(next_state) != len(domains) * len(flops):
        failures.append(f"scan capture: the reference simulation did not finish (exit {reference.returncode}), "
                        f"see {out / 'reference.log'}")
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    if args.invert_expected:
        defined = [index for index, flop in enumerate(flops)
                   if flop[4] == domains[0] and next_state[(0, index)] in "01"][:args.invert_expected]
        for index in defined:
            next_state[(0, index)] = "1" if next_state[(0, index)] == "0" else "0"
        print(f"scan capture: the expected state of {len(defined)} flops of capture 0 inverted")

    # captured state as unloaded: flop p of a chain of length n reaches
    # scan_out in unload cycle n - 1 - p
    lengths = [len(members) for members, _ in expected]
    ends = [inverted for _, inverted in expected]
    excluded_names = []
    totals = {domain: [0, 0] for domain in domains}
    for capture, domain in enumerate(domains):
        mismatches = []
        compared = changed = unknown = kept = 0
        for index, (chain, position, path, polarity, clock) in enumerate(flops):
            word = unloads[(capture + 1, lengths[chain] - 1 - position)]
            captured = ((word >> chain) & 1) ^ ends[chain] ^ polarity
            before = loaded[capture][index]
            after = next_state[(capture, index)]
            name = "/".join(path)
            if clock != domain:
                kept += 1
                if after != str(before):
                    mismatches.append(f"{name} ({clock}) reads {after} in the reference without a pulse")
                elif captured != before:
                    mismatches.append(f"{name} ({clock}) changed from {before} to {captured} without a pulse")
                continue
            if after not in ("0", "1"):
                unknown += 1
                excluded_names.append(f"{capture} {domain} {name} {after}")
                continue
            compared += 1
            changed += int(after) != before
            if captured != int(after):
                mismatches.append(f"{name} captured {captured}, functional next state {after} (shifted in {before})")
        share = changed / compared if compared else 0.0
        print(f"scan capture {capture} on {domain}: {compared} flops compared, {changed} changed ({share:.1%}), "
              f"{unknown} unknown in the reference and left out, {kept} of other clocks kept, "
              f"{len(mismatches)} mismatches")
        for mismatch in mismatches[:LISTED]:
            print(f"FAIL capture {capture} on {domain}: {mismatch}")
        if mismatches:
            failures.append(f"capture {capture} on {domain}: {len(mismatches)} of {len(flops)} flops differ")
        if not changed:
            failures.append(f"capture {capture} on {domain}: no flop changed")
        totals[domain][0] += changed
        totals[domain][1] += compared
    for domain, (changed, compared) in totals.items():
        share = changed / compared if compared else 0.0
        print(f"scan capture {args.top} on {domain}: {changed} of {compared} compared flop states changed "
              f"({share:.1%}, at least {min_changed[domain]:.0%})")
        if share < min_changed[domain]:
            failures.append(f"captures on {domain}: {changed} of {compared} flop states changed, "
                            f"under the {min_changed[domain]:.0%} that they must change")
    (out / "excluded.txt").write_text("".join(f"{line}\n" for line in excluded_names))
    registers = {}
    for line in excluded_names:
        register = re.sub(r"\[\d+\]|\$_\S*", "", line.split()[2])
        registers[register] = registers.get(register, 0) + 1
    for register, count in sorted(registers.items(), key=lambda item: -item[1]):
        print(f"scan capture {args.top}: left out {count} states of {register}")

    for failure in failures:
        print(f"FAIL {failure}")
    counts = ", ".join(f"{domains.count(clock)} on {clock}" for clock in dict.fromkeys(domains))
    print(f"scan capture {args.top}: {len(domains)} captures ({counts}), "
          f"{len(excluded_names)} flop states unknown in the reference and left out (listed in "
          f"{out / 'excluded.txt'}): {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
