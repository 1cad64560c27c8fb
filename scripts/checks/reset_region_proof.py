#!/usr/bin/env python3
"""Prove that every region reset of release 1.5 equals release 1.4.1's domain reset, by k-induction.

Both top levels are read as they stand, the working tree's from rtl/ and
release 1.4.1's from git, and their datapath blocks are cut out. A cut block
leaves its reset pins behind as outputs, so we compare what each block
receives as its top level wires it, besides each reset_stage output and the
generators' run and FIFO resets. Release 1.5's partitions are read with
their lanes cut out, so that each partition's own copy is fed as the top
feeds it. Release 1.4.1's partitions are cut at their rst_core_n pin.

The clocks, both reset ports and test_mode are free in every step of the
global clock, so either clock can stop or tick in any step, and the resets
assert and release between edges. No flop holds a known value until a reset
clears it, so the resets are compared from the first step with both ports
low, the power-up reset, onwards.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

RELEASE_COMMIT = "9ac5b60"
RELEASE_FILES = ["laholm_tpg.v", "reset_sync.v", "sync2.v"]
CURRENT_FILES = ["laholm_tpg.v", "tpg_partition.v", "reset_sync.v", "reset_stage.v", "sync2.v"]
RESET_INPUTS = ["clk_core", "clk_dl", "rst_core_n", "rst_dl_n", "test_mode"]
PARTITIONS = [f"u_part{index}" for index in range(4)]
LANES = [f"g_lane[{lane}].u_lane" for lane in (0, 1)]

# datapath blocks cut out of each top level, and the reset pins they leave
FIFO_PINS = ["wr_rst_n", "wr_run", "rd_rst_n", "rd_run"]
RELEASE_CUT = {"dl_decoder": ["rst_n"], "cmd_fifo": FIFO_PINS, "reg_map": ["rst_n"],
               "tpg_frame_path": ["rst_n"], "tpg_partition": ["rst_core_n"]}
CURRENT_CUT = {"dl_decoder": ["rst_n"], "cmd_fifo": FIFO_PINS, "reg_map": ["rst_n"],
               "tpg_frame_path": ["rst_n", "rst_input_n"], "tpg_lane": ["rst_n"]}

# compare points, release 1.5's signal and the release 1.4.1 signal it must equal
CORE = "u_reset_core.rst_sync_n"
DL = "u_reset_dl.rst_sync_n"
REGIONS = [("u_reset_input.rst_n", CORE), ("u_reset_frame.rst_n", CORE), ("u_reset_regs.rst_n", CORE)]
REGIONS += [(f"{partition}.u_reset.rst_n", CORE) for partition in PARTITIONS]
REGIONS += [("u_reset_decoder.rst_n", DL)]
REGIONS += [(f"u_reset_{domain}.{pin}",) * 2 for domain in ("core", "dl") for pin in ("run", "fifo_rst_n")]
REGIONS += [("output_enable",) * 2]
PINS = [("u_frame_path.rst_input_n", "u_frame_path.rst_n"), ("u_frame_path.rst_n",) * 2, ("u_regs.rst_n",) * 2,
        ("u_decoder.rst_n",) * 2]
PINS += [(f"u_fifo.{pin}",) * 2 for pin in FIFO_PINS]
PINS += [(f"{partition}.{lane}.rst_n", f"{partition}.rst_core_n") for partition in PARTITIONS for lane in LANES]

# Every flop of the reset logic is asserted equal to its counterpart in
# release 1.4.1, each hold_n copy to the domain's one hold_n. A step without
# a clock edge keeps every such pair equal, so the induction holds however
# long either clock stops, and these asserts are proved like the resets.
SYNC_FLOPS = [f"{sync}.{flop}" for sync in ("u_reset_core.u_run_sync", "u_reset_core.u_fifo_sync",
                                            "u_reset_dl.u_run_sync", "u_reset_dl.u_fifo_sync", "u_output_sync")
              for flop in ("meta", "sync")]
REGISTERS = [(f"{stage}.hold_n", "u_reset_core.hold_n") for stage in ("u_reset_input", "u_reset_frame", "u_reset_regs")]
REGISTERS += [(f"{partition}.u_reset.hold_n", "u_reset_core.hold_n") for partition in PARTITIONS]
REGISTERS += [("u_reset_decoder.hold_n", "u_reset_dl.hold_n")]
REGISTERS += [(flop, flop) for flop in SYNC_FLOPS]

# Changed copies of release 1.5, each a list of edits (file, text found
# once, replacement) and files from tests/cases/reset_regions
CASES = Path("tests/cases/reset_regions")
MUTANTS = {
    # u_reset_frame releases one core cycle late
    "frame_late": ([("laholm_tpg.v", "reset_stage u_reset_frame (", "reset_stage_late u_reset_frame (")],
                   ["reset_stage_late.v"]),
    # each partition's copy cleared by the raw core port
    "partition_clear_port": ([("tpg_partition.v", ".clear_n    (rst_core_clr_n),", ".clear_n    (rst_core_n),")], []),
    # the partitions' bypass input stuck at 0, the survivor of the sign-off
    # mutants in reset_stage, which the functional bench cannot see
    "partition_bypass_low": ([("tpg_partition.v", ".rst_port_n (rst_core_n),", ".rst_port_n (1'b0),")], []),
    # the decoder's copy clocked by clk_core
    "decoder_core_clock": ([("laholm_tpg.v", "reset_stage u_reset_decoder (\n    .clk        (clk_dl),",
                             "reset_stage u_reset_decoder (\n    .clk        (clk_core),")], []),
}

CUT_SCRIPT = r"""import json
from pyosys import libyosys as ys

NAME = {name!r}
CUT = {cut!r}
EXPOSE = {expose!r}
RESET_INPUTS = {inputs!r}

design = ys.Design()
ys.run_pass("read_verilog -formal {files}", design)
ys.run_pass("hierarchy -top laholm_tpg", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
top = design.module(ys.IdString("\\laholm_tpg"))

# datapath blocks out, their reset pins kept as outputs
points = []
for cell in list(top.cells_.values()):
    kind = cell.type.str()[1:]
    if cell.type.str().startswith("$"):
        continue
    if kind not in CUT:
        raise SystemExit(f"{{cell.name.str()[1:]}} is a {{kind}}, neither reset logic nor a datapath block")
    for pin in CUT[kind]:
        if not cell.hasPort(ys.IdString("\\" + pin)):
            raise SystemExit(f"{{cell.name.str()[1:]}} has no pin {{pin}}")
        signal = cell.getPort(ys.IdString("\\" + pin))
        wire = top.addWire(ys.IdString(f"\\{{cell.name.str()[1:]}}.{{pin}}"), signal.size())
        top.connect(ys.SigSpec(wire), signal)
        wire.port_output = True
        points.append(wire.name.str()[1:])
for kind in CUT:
    ys.run_pass(f"delete laholm_tpg/t:{{kind}}", design)

# only the compare points stay outputs
for wire in top.wires_.values():
    if wire.port_output and wire.name.str()[1:] not in points:
        wire.port_output = False
for name in EXPOSE:
    wire = top.wire(ys.IdString("\\" + name))
    if wire is None:
        raise SystemExit(f"no signal {{name}}")
    wire.port_output = True
    points.append(name)
top.fixup_ports()
ys.run_pass("opt_clean -purge", design)

# the reset logic must read no other input
read = set()
for cell in top.cells_.values():
    for signal in cell.connections_.values():
        read.update(bit.wire.name.str()[1:] for bit in signal.to_sigbit_vector() if bit.is_wire())
for left, right in top.connections():
    read.update(bit.wire.name.str()[1:] for bit in right.to_sigbit_vector() if bit.is_wire())
inputs = [wire.name.str()[1:] for wire in top.wires_.values() if wire.port_input]
others = sorted(name for name in inputs if name in read and name not in RESET_INPUTS)
if others:
    raise SystemExit(f"the reset logic reads {{', '.join(others)}}")
for wire in top.wires_.values():
    if wire.port_input and wire.name.str()[1:] not in RESET_INPUTS:
        wire.port_input = False
top.fixup_ports()
ys.run_pass("opt_clean -purge", design)
ys.run_pass(f"rename laholm_tpg {{NAME}}", design)
ys.run_pass(f"hierarchy -top {{NAME}}", design)
ys.run_pass(f"write_rtlil {{NAME}}.il", design)
ports = [wire.name.str()[1:] for wire in design.top_module().wires_.values() if wire.port_input or wire.port_output]
json.dump(dict(points=points, ports=sorted(ports)), open(f"{{NAME}}.json", "w"), indent=1)
print(f"{{NAME}}: {{len(points)}} compare points")
"""

SBY = """[options]
mode prove
depth {depth}
multiclock on
timeout {timeout}

[engines]
smtbmc {solver}

[script]
read_rtlil release_1_4_1.il
read_rtlil release_1_5.il
read_verilog -formal -sv miter.sv
hierarchy -top miter
prep -top miter

[files]
release_1_4_1.il
release_1_5.il
miter.sv
"""


def local(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def write_miter(out):
    lines = ["module miter ("]
    lines.append(",\n".join(f"    input wire {name}" for name in RESET_INPUTS))
    lines.append(");")
    pairs = REGIONS + PINS + REGISTERS
    for release, side in (("release_1_4_1", 1), ("release_1_5", 0)):
        names = sorted({pair[side] for pair in pairs})
        prefix = "old" if side else "new"
        for name in names:
            lines.append(f"    wire {prefix}_{local(name)};")
        connections = [f".{name}({name})" for name in RESET_INPUTS]
        connections += [f".\\{name} ({prefix}_{local(name)})" for name in names]
        lines.append(f"    {release} u_{release} (\n        " + ",\n        ".join(connections) + "\n    );\n")

    lines.append("""    // power-up reset, both ports low
    reg cleared = 1'b0;
    wire both_low = !rst_core_n & !rst_dl_n;
    wire checked = cleared | both_low;

    always @($global_clock)
        if (both_low)
            cleared <= 1'b1;

    always @(*)
        if (checked) begin""")
    for label, group in (("resets", REGIONS), ("reset pins of the cut blocks", PINS),
                         ("reset flops", REGISTERS)):
        lines.append(f"            // {label}")
        for new, old in group:
            lines.append(f"            assert (new_{local(new)} == old_{local(old)});")
    lines.append("        end\nendmodule\n")
    (out / "miter.sv").write_text("\n".join(lines))


def reduce(out, name, files, cut, expose):
    folder = out / name
    script = CUT_SCRIPT.format(name=name, cut=cut, expose=expose, inputs=RESET_INPUTS, files=" ".join(files))
    (folder / "cut.py").write_text(script)
    try:
        result = subprocess.run(["yosys", "-q", "-y", "cut.py"], cwd=folder, capture_output=True, text=True)
    except OSError as error:
        return f"synthesis did not start ({error})"
    (folder / "cut.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (folder / f"{name}.il").exists():
        reason = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        return f"{name} was not read ({reason[-1] if reason else 'no message'}), see {folder}/cut.log"
    shutil.copy(folder / f"{name}.il", out / f"{name}.il")
    return None


def release_sources(out, commit):
    folder = out / "release_1_4_1"
    folder.mkdir()
    for file in RELEASE_FILES:
        try:
            shown = subprocess.run(["git", "show", f"{commit}:rtl/{file}"], capture_output=True, text=True)
        except OSError as error:
            return f"git did not start ({error})"
        if shown.returncode != 0 or not shown.stdout:
            return f"{commit}:rtl/{file} cannot be read ({shown.stderr.strip()})"
        (folder / file).write_text(shown.stdout)
    return None


def current_sources(out, rtl, mutant):
    folder = out / "release_1_5"
    folder.mkdir()
    files = list(CURRENT_FILES)
    for file in files:
        if not (rtl / file).is_file():
            return f"{rtl / file} is missing", files
        shutil.copy(rtl / file, folder / file)
    edits, extra = MUTANTS[mutant] if mutant else ([], [])
    for file, old, new in edits:
        text = (folder / file).read_text()
        if text.count(old) != 1:
            return f"'{old.splitlines()[0]}' is not found once in {file}", files
        (folder / file).write_text(text.replace(old, new))
    for file in extra:
        shutil.copy(CASES / file, folder / file)
        files.append(file)
    return None, files


def failure(out, log):
    # the first failed assert of the base case, else of the induction
    summary = "\n".join(line.split("summary: ", 1)[1] for line in log.splitlines() if "] summary: " in line)
    assertion = r"\n\s*failed assertion \S+ at miter\.sv:(\d+)\.\S*( step (\d+))?"
    found = re.search(r"counterexample trace \[basecase\]: (\S+)" + assertion, summary)
    where = f"in step {found.group(4)} of the base case" if found else "in the induction step"
    found = found or re.search(r"counterexample trace \[induction\]: (\S+)" + assertion, summary)
    if found is None:
        return ""
    line = (out / "miter.sv").read_text().splitlines()[int(found.group(2)) - 1].strip()
    return f", assert failed {where}: {line}, trace {out}/{found.group(1)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", nargs="?", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--commit", default=RELEASE_COMMIT)
    parser.add_argument("--out", type=Path, required=True)
    # The induction holds from depth 1. The base case goes far enough for a
    # region that releases one edge late to fail, in step 6.
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    name = f"reset region proof{' ' + args.mutant if args.mutant else ''}"
    expected = " (expected to fail)" if args.mutant else ""
    method = f"k-induction depth {args.depth}, smtbmc {args.solver}"

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    problem = release_sources(args.out, args.commit)
    if problem is None:
        problem, files = current_sources(args.out, args.rtl, args.mutant)
    if problem is None:
        problem = reduce(args.out, "release_1_4_1", RELEASE_FILES, RELEASE_CUT,
                         sorted({old for _, old in REGIONS + REGISTERS}))
    if problem is None:
        problem = reduce(args.out, "release_1_5", files, CURRENT_CUT, sorted({new for new, _ in REGIONS + REGISTERS}))
    if problem:
        print(f"FAIL {name}{expected}: ERROR, {problem}")
        return 1
    write_miter(args.out)
    for release, side in (("release_1_4_1", 1), ("release_1_5", 0)):
        ports = set(json.loads((args.out / release / f"{release}.json").read_text())["ports"])
        missing = sorted({pair[side] for pair in REGIONS + PINS + REGISTERS} - ports)
        if missing:
            print(f"FAIL {name}{expected}: ERROR, {release} has no {', '.join(missing)}")
            return 1
    (args.out / "proof.sby").write_text(SBY.format(depth=args.depth, solver=args.solver, timeout=args.timeout))

    started = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=args.out, capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL {name}{expected}: ERROR, SBY did not start ({error})")
        return 1
    seconds = time.monotonic() - started
    (args.out / "sby.log").write_text(result.stdout + result.stderr)
    status_file = args.out / "proof" / "status"
    status = status_file.read_text().split() if status_file.exists() else []
    verdict = status[0] if status else "no status"
    read = (f"top levels read from {args.rtl}/laholm_tpg.v and {args.commit}:rtl/laholm_tpg.v "
            f"with the datapath cut out")

    # only a finished proof passes
    if result.returncode == 0 and verdict == "PASS":
        print(f"PASS {name}{expected}: {len(REGIONS)} resets, {len(PINS)} reset pins of the cut blocks and "
              f"{len(REGISTERS)} reset flops equal to release 1.4.1's in every step from the first with both reset "
              f"ports low, {method}, {seconds:.0f} s; {read}; clocks, resets and test_mode free")
        return 0
    print(f"FAIL {name}{expected}: {verdict} after {seconds:.0f} s, {method}{failure(args.out, result.stdout)}; "
          f"see {args.out}/sby.log; {read}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
