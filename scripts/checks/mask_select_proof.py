#!/usr/bin/env python3
"""Prove that the lane's channel mask selects the phase of the decision it qualifies, by k-induction from reset.

The mask is selected by decision_phase, the phase bits of the tail path's
address register. A reported decision (run, not start and found_d) belongs
to the value whose phase phase_c held one cycle before, and the proof
asserts that decision_phase equals that phase in every such cycle. It runs
on the lane in --rtl, in SBY with smtbmc on Z3 in multiclock mode. A mutant
name puts a changed copy of that lane in its place, and every mutant here
must fail with a trace from reset. A trace that the base case finds is
replayed on Z3 with its inputs fixed, so that a search on another solver
still ends in Z3's verdict.

The select's assert is inductive on its own, at depth 1: a reported decision
needs run and run_d, so the lane ran in the cycle before, its memory clock
gate was open and the address register loaded phase_c. The proof needs no
lemmas. An induction that fails gives UNKNOWN and a trace from a state that
need not be reachable from reset.

Assumptions and abstractions:
- scan_en is low. The clock toggles in every step, from low with the reset
  asserted in the first step, and every input (the reset too, which may
  assert again later) changes only with its rising edge.
- sample, phase, cfg_addr, cfg_wdata, cfg_write and cfg_write_next are
  otherwise free. The phase input need not rotate, configuration writes and
  tail commands come in any cycle, and cfg_write_next need not announce a
  write.
- Clock gates are the kit cell's function, a latch open while the clock is
  low and an AND.
- The tail memory is the kit's model with the byte mask tied high and no
  BIST, free at power-up.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

LANE_FILES = ["clock_gate.v", "tpg_lane_regs.v", "tpg_lane_filter.v", "tpg_lane_correct.v", "tail_ram.v",
              "tpg_lane_tail.v", "tpg_lane.v"]

# the select, which must be in the lane as given
SELECT = "wire masked = decision_phase[1] ? mask[2] : (decision_phase[0] ? mask[1] : mask[0]);"
DECISION_PHASE = "assign decision_phase = ram_addr[5:4];"

ASSUMPTIONS = ("scan_en low, reset in the first step, inputs change at the rising edge and are otherwise free; "
               "clock gates as the kit cell; tail memory as the kit's model, free at power-up")

# Changed copies of the lane, each a list of edits (file, text found
# once, replacement), and the depth that reaches its first reported decision
# from reset: one cycle of reset, one to set run, the start, 24 of hold-off
# and the decision, two steps a cycle.
MUTANTS = {
    # the select reads the gain and the top range bit
    "select_range_bits": ([("tpg_lane_tail.v", DECISION_PHASE, "assign decision_phase = ram_addr[3:2];")], 60),
    # the address register loads the phase two cycles ahead of phase_c
    "address_next_phase": ([
        ("tpg_lane_tail.v", "    input  wire [1:0]             phase_c,\n",
         "    input  wire [1:0]             phase_c,\n    input  wire [1:0]             next_phase,\n"),
        ("tpg_lane_tail.v", "ram_addr <= run ? {phase_c, gain_c, range_next} : tail_addr;",
         "ram_addr <= run ? {next_phase, gain_c, range_next} : tail_addr;"),
        ("tpg_lane.v", "        .phase_c(phase_c),\n        .energy_shift(energy_shift),",
         "        .phase_c(phase_c),\n        .next_phase(next_phase),\n        .energy_shift(energy_shift),"),
    ], 60),
}

# lane signals that the check reads, by their names in the flattened lane
SIGNALS = [
    ("run", "run", 1),
    ("start", "start", 1),
    ("found_d", "found_d", 1),
    ("phase_c", "phase_c", 2),
    ("decision_phase", "decision_phase", 2),
]

MACRO_PINS = [("ram_clk", "A_CLK", 1), ("ram_enable_pin", "A_MEN", 1), ("ram_write_pin", "A_WEN", 1),
              ("ram_read_pin", "A_REN", 1), ("ram_addr_pin", "A_ADDR", 6), ("ram_wdata_pin", "A_DIN", 64)]

# The kit's clock gate: a latch open while CLK is low, and an AND.
GATE_CELL = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable_latched;
    always @(*)
        if (!CLK)
            enable_latched = GATE | SCE;
    assign GCLK = CLK & enable_latched;
endmodule
"""

MACRO_BOX = """(* blackbox *)
module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input A_CLK, input A_MEN, input A_WEN, input A_REN, input [5:0] A_ADDR, input [63:0] A_DIN,
    input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
    input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [5:0] A_BIST_ADDR,
    input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM
);
endmodule
"""

CHECK_HEAD = """module mask_select (
    input wire        clk,
    input wire        rst_n,
    input wire [12:0] sample,
    input wire [1:0]  phase,
    input wire [6:0]  cfg_addr,
    input wire [15:0] cfg_wdata,
    input wire        cfg_write,
    input wire        cfg_write_next
);
    wire [15:0] cfg_rdata;
    wire        found;
    wire [9:0]  energy;
    reg  [63:0] ram_rdata;
"""

CHECK_BODY = """
    // tail memory
    reg [63:0] memory [0:63];

    always @(posedge ram_clk)
        if (ram_enable_pin & ram_write_pin) begin
            memory[ram_addr_pin] <= ram_wdata_pin;
            if (ram_read_pin)
                ram_rdata <= ram_wdata_pin;
        end else if (ram_enable_pin & ram_read_pin)
            ram_rdata <= memory[ram_addr_pin];

    // clock, reset and input changes
    reg        started = 1'b0;
    reg        clk_last = 1'b0;
    reg [41:0] inputs_last = 42'd0;
    wire [41:0] inputs = {rst_n, sample, phase, cfg_addr, cfg_wdata, cfg_write, cfg_write_next};

    always @($global_clock) begin
        started <= 1'b1;
        clk_last <= clk;
        inputs_last <= inputs;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n & !clk);
        else begin
            assume (clk != clk_last);
            if (!clk)
                assume (inputs == inputs_last);
        end
    end

    // phase of the value decided in this cycle
    reg [1:0] phase_c_last;

    always @(posedge clk)
        phase_c_last <= phase_c;

    always @(*) begin
        if (started) begin
            assert (!(run & !start & found_d) | (decision_phase == phase_c_last));
@INVARIANT@
        end
    end
endmodule
"""

# lemmas for the induction, none needed
INVARIANT = ""

LANE_SCRIPT = """read_verilog -formal {files} gate_cell.v
read_verilog -lib macro_box.v
hierarchy -top tpg_lane
proc
flatten
expose -evert t:RM_IHPSG13_1P_64x64_c2_bm_bist
expose {signals}
write_rtlil lane.il
"""

SBY = """[options]
mode prove
depth {depth}
multiclock on
timeout {timeout}

[engines]
smtbmc {solver}

[script]
read_rtlil lane.il
read_verilog -formal -sv mask_select.sv
hierarchy -top mask_select
prep -top mask_select

[files]
lane.il
mask_select.sv
"""


def lane_sources(rtl, out, mutant):
    for name in LANE_FILES:
        source = rtl / name
        if not source.is_file():
            return f"{source} is missing"
        shutil.copy(source, out / name)
    lane = (out / "tpg_lane.v").read_text()
    tail = (out / "tpg_lane_tail.v").read_text()
    if lane.count(SELECT) != 1 or tail.count(DECISION_PHASE) != 1:
        return f"{rtl} does not hold the channel mask's select once"
    for name, old, new in MUTANTS[mutant][0] if mutant else []:
        text = (out / name).read_text()
        if text.count(old) != 1:
            return f"'{old.strip()}' is not found once in {name}"
        (out / name).write_text(text.replace(old, new))
    return None


def write_check(out):
    signals = SIGNALS + [(name, f"u_tail.u_ram.u_macro.{pin}", width) for name, pin, width in MACRO_PINS]
    head = [CHECK_HEAD]
    for name, _, width in signals:
        head.append(f"    wire [{width - 1}:0] {name};\n")
    ports = [f"        .\\{path} ({name})" for name, path, _ in signals]
    head.append("""
    tpg_lane u_lane (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample(sample), .phase(phase),
        .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_write(cfg_write), .cfg_write_next(cfg_write_next),
        .cfg_rdata(cfg_rdata), .found(found), .energy(energy),
        .\\u_tail.u_ram.u_macro.A_DOUT (ram_rdata),
""" + ",\n".join(ports) + "\n    );\n")
    (out / "mask_select.sv").write_text("".join(head) + CHECK_BODY.replace("@INVARIANT@", INVARIANT.rstrip("\n")))
    (out / "lane.ys").write_text(LANE_SCRIPT.format(
        files=" ".join(LANE_FILES), signals=" ".join(f"w:{path}" for _, path, _ in SIGNALS)))


def failure(out, log):
    # the first failed assert, by its text in the check, and its step
    found = re.search(r"Assert failed in mask_select: mask_select\.sv:(\d+)", log)
    if found is None:
        return ""
    line = (out / "mask_select.sv").read_text().splitlines()[int(found.group(1)) - 1].strip()
    induction = "Temporal induction failed!" in log
    steps = re.findall(r"Checking assertions in step (\d+)", log.split("BMC failed!")[0])
    where = "in the induction step" if induction else f"in step {steps[-1]} from reset" if steps else "from reset"
    trace = "trace_induct.vcd" if induction else "trace.vcd"
    return f", assert failed {where}: {line[:90]}, trace {out}/proof/engine_0/{trace}"


def replay(out, log):
    # A trace from reset, replayed on Z3 with its inputs fixed
    steps = re.findall(r"Checking assertions in step (\d+)", log.split("BMC failed!")[0])
    witness = out / "proof" / "engine_0" / "trace.yw"
    if "BMC failed!" not in log or not steps or not witness.exists():
        return ""
    command = ["yosys-smtbmc", "-s", "z3", "--presat", "--noprogress", "-t", str(int(steps[-1]) + 1),
               "--yw", "engine_0/trace.yw", "model/design_smt2.smt2"]
    try:
        result = subprocess.run(command, cwd=out / "proof", capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        text = f"replay did not finish: {error}"
    (out / "replay.log").write_text(text)
    confirmed = re.search(r"Assert failed in mask_select: mask_select\.sv:(\d+)", text)
    if confirmed and "Status: FAILED" in text:
        return f", replayed on z3: fails in step {steps[-1]}"
    return f", replay on z3 did not confirm it, see {out}/replay.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", nargs="?", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--depth", type=int)
    # The installed Yices can pass a false property on a 64-bit sum, so the
    # proofs run on Z3.
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    name = f"mask select proof{' ' + args.mutant if args.mutant else ''}"
    expected = " (expected to fail)" if args.mutant else ""
    depth = args.depth if args.depth is not None else MUTANTS[args.mutant][1] if args.mutant else 4
    method = f"k-induction depth {depth}"

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    problem = lane_sources(args.rtl, args.out, args.mutant)
    if problem:
        print(f"FAIL {name}{expected}: ERROR, {problem}")
        return 1
    (args.out / "gate_cell.v").write_text(GATE_CELL)
    (args.out / "macro_box.v").write_text(MACRO_BOX)
    write_check(args.out)
    (args.out / "proof.sby").write_text(SBY.format(depth=depth, solver=args.solver, timeout=args.timeout))
    try:
        lane = subprocess.run(["yosys", "-q", "-s", "lane.ys"], cwd=args.out, capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL {name}{expected}: ERROR, synthesis did not start ({error})")
        return 1
    (args.out / "lane.log").write_text(lane.stdout + lane.stderr)
    if lane.returncode != 0 or not (args.out / "lane.il").exists():
        print(f"FAIL {name}{expected}: ERROR, the lane was not read, see {args.out}/lane.log")
        return 1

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

    # only a finished proof passes
    if result.returncode == 0 and verdict == "PASS":
        print(f"PASS {name}{expected}: decision_phase equals the previous cycle's phase_c in every cycle with "
              f"run, not start and found_d, {method}, smtbmc {args.solver}, {seconds:.0f} s, lane from {args.rtl}; "
              f"assumed: {ASSUMPTIONS}")
        return 0
    print(f"FAIL {name}{expected}: {verdict} after {seconds:.0f} s, {method}, smtbmc {args.solver}"
          f"{failure(args.out, result.stdout)}{replay(args.out, result.stdout)}; see {args.out}/sby.log; assumed: {ASSUMPTIONS}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
