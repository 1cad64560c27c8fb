#!/usr/bin/env python3
"""Prove a mutant of a lane's datapath clock gate unobservable at the lane's outputs, by k-induction from reset.

Both lanes get the same inputs. The proof assumes that cfg_write_next
announces cfg_write one cycle ahead, as the partition drives it (cfg_write
in a cycle implies cfg_write_next in the cycle before), because the lane
relies on it to qualify its tail read candidates.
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

# mutants of tpg_lane: text that must appear once in the datapath gate and its replacement
MUTANTS = {
    # top survivor 16: test enable inverted, so the gate is open in functional mode
    "datapath_gate_test_enable": ("u_datapath_gate (", ".test_enable(scan_en)", ".test_enable(~scan_en)"),
    # partition mutant 27, set aside by the mutant check: the enable stuck at 1
    "datapath_gate_enable_stuck": ("u_datapath_gate (", ".enable(run | ~rst_n)", ".enable(1'b1)"),
    # top mutant 93, caught by the bench: run inverted in the enable
    "datapath_gate_run_inverted": ("u_datapath_gate (", ".enable(run | ~rst_n)", ".enable(~run | ~rst_n)"),
}

# The inductive invariant: each register of the lane, and when the two lanes
# hold it equal. A lane that runs (run and run_d) has cleared its history,
# pending corrections and decision at the start, and each later stage is
# equal once holdoff has counted down past its depth; the tail memory's port
# registers are equal in the cycles that a stopped lane's read takes.
# The candidate flag compares with stored[3], so it is equal from holdoff 17.
# The later tail stages, the memory read and the products load only for a
# candidate, so they are equal only where their candidate flag is set, and
# the products and the decision's energy only where a pulse is found.
RUNNING = "run_original & run_d_original"

# A found value was a candidate two edges before its decision. The lemmas
# carry that through the stored values, in the original lane, so that the
# induction need not reach back to the candidate itself.
LEMMAS = """            assert (!(RUNNING & !stored1_original[19] & ($signed(stored1_original) > $signed(stored4_original))
                & ((stored1_original[18:0] > {3'd0, threshold_of(y_phase_original)}) | cfg_write)) | candidate_2_original);
            assert (!(RUNNING & !stored2_original[19] & ($signed(stored2_original) > $signed(stored5_original))
                & (stored2_original[18:0] > {3'd0, threshold_of(phase_c_original)})) | candidate_3_original);
"""
INTERNAL = """            assert (!(read_d_original[1] | RUNNING & holdoff_original <= 16 & candidate_2_original)
                | (ram_rdata_original == ram_rdata_mutant));
            assert (!found_d_original | (holdoff_original == 5'd0));
            assert (!found_d_mutant | (holdoff_mutant == 5'd0));
            assert (!ram_write_original | ram_access_original);
""" + LEMMAS
INVARIANT = [
    ("run", "run", 1, "1"),
    ("run_d", "u_regs.run_d", 1, "1"),
    ("mask", "mask", 3, "1"),
    ("tail_rejected", "u_regs.tail_rejected", 1, "1"),
    ("tail_addr", "tail_addr", 6, "1"),
    ("access_d", "u_regs.access_d", 1, "1"),
    ("read_d", "u_regs.read_d", 3, "1"),
    ("tail_data", "tail_data", 64, "1"),
    ("pedestal", "pedestal", 36, "1"),
    ("gain_shift", "gain_shift", 6, "1"),
    ("threshold", "threshold", 48, "1"),
    ("energy_shift", "energy_shift", 9, "1"),
    ("coeff", "coeff", 120, "1"),
    ("ram_enable", "u_tail.ram_enable", 1, "1"),
    ("ram_write", "u_tail.ram_write", 1, "1"),
    ("ram_read", "u_tail.ram_read", 1, "1"),
    ("ram_wdata", "u_tail.ram_wdata", 64, "1"),
    ("ram_access", "u_tail.ram_access", 1, "1"),
    ("ram_addr", "u_tail.ram_addr", 6, "read_d_original[0] | RUNNING & holdoff_original <= 20"),
    ("read_done", "u_tail.read_done", 1, "read_d_original[1] | RUNNING & holdoff_original <= 16"),
    ("read_data", "u_tail.read_data", 64, "read_d_original[2] | RUNNING & holdoff_original <= 15 & candidate_3_original"),
    ("holdoff", "u_correct.holdoff", 5, "RUNNING"),
    ("found_d", "u_correct.found_d", 1, "RUNNING"),
    ("x_l", "u_filter.x_l", 16, "RUNNING"),
    ("gain_l", "u_filter.gain_l", 1, "RUNNING"),
    ("phase_l", "u_filter.phase_l", 2, "RUNNING"),
    ("coeff_l", "u_filter.coeff_l", 40, "RUNNING"),
] + [
    (f"history{tap}", f"u_filter.history[{tap}]", 16, "RUNNING") for tap in range(1, 13)
] + [
    (f"product{tap}", f"u_filter.product[{tap}]", None, "RUNNING & holdoff_original <= 23") for tap in range(5)
] + [
    ("gain_f1", "u_filter.gain_f1", 1, "RUNNING & holdoff_original <= 23"),
    ("phase_f1", "u_filter.phase_f1", 2, "RUNNING & holdoff_original <= 23"),
    ("y", "u_filter.y", 20, "RUNNING & holdoff_original <= 22"),
    ("y_gain", "u_filter.y_gain", 1, "RUNNING & holdoff_original <= 22"),
    ("y_phase", "u_filter.y_phase", 2, "RUNNING & holdoff_original <= 22"),
    ("r_c", "u_correct.r_c", 20, "RUNNING & holdoff_original <= 21"),
    ("gain_c", "u_correct.gain_c", 1, "RUNNING & holdoff_original <= 21"),
    ("phase_c", "u_correct.phase_c", 2, "RUNNING & holdoff_original <= 21"),
    ("r_d", "u_correct.r_d", 20, "RUNNING & holdoff_original <= 20"),
    ("candidate_2", "u_tail.candidate_2", 1, "RUNNING & holdoff_original <= 16"),
    ("candidate_3", "u_tail.candidate_3", 1, "RUNNING & holdoff_original <= 15"),
    ("energy_s1", "u_tail.energy_s[1]", 10, "RUNNING & holdoff_original <= 20"),
    ("shift_s1", "u_tail.shift_s[1]", 3, "RUNNING & holdoff_original <= 20"),
] + [
    (f"{register}{stage}", f"u_tail.{register}[{stage}]", width,
     f"RUNNING & holdoff_original <= {18 - stage} & candidate_{stage}_original")
    for register, width in (("energy_s", 10), ("shift_s", 3)) for stage in (2, 3)
] + [
    ("corr", "u_tail.corr", 72, "RUNNING & found_d_original"),
    ("energy_d", "u_correct.energy_d", 10, "RUNNING & found_d_original"),
] + [
    (f"stored{stage}", f"u_correct.stored[{stage}]", 20, f"RUNNING & holdoff_original <= {20 - stage}")
    for stage in range(1, 6)
]


# One register for each pending entry, and for entries after the first the
# same entry one and two rotations later. Their widths are read from the
# design, as is every other width to check it.
def pending(tail_len):
    registers = [(f"pending_first{entry}", f"u_correct.g_pending[{entry}].first") for entry in range(1, tail_len)]
    for entry in range(2, tail_len):
        registers += [(f"pending_second{entry}", f"u_correct.g_pending[{entry}].g_later.second"),
                      (f"pending_third{entry}", f"u_correct.g_pending[{entry}].g_later.third")]
    return [(name, path, None, "RUNNING") for name, path in registers]


PAIR = """module lane_pair (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [12:0] sample,
    input  wire [1:0]  phase,
    input  wire [6:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    input  wire        cfg_write,
    input  wire        cfg_write_next,
    output wire [15:0] cfg_rdata_original,
    output wire        found_original,
    output wire [9:0]  energy_original,
    output wire [15:0] cfg_rdata_mutant,
    output wire        found_mutant,
    output wire [9:0]  energy_mutant
);
    tpg_lane u_original (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample(sample), .phase(phase),
        .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_write(cfg_write),
        .cfg_write_next(cfg_write_next), .cfg_rdata(cfg_rdata_original), .found(found_original), .energy(energy_original));
    tpg_lane_mutant u_mutant (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample(sample), .phase(phase),
        .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_write(cfg_write),
        .cfg_write_next(cfg_write_next), .cfg_rdata(cfg_rdata_mutant), .found(found_mutant), .energy(energy_mutant));
endmodule
"""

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

MACRO_PINS = [("ram_clk", "A_CLK", 1), ("ram_enable_pin", "A_MEN", 1), ("ram_write_pin", "A_WEN", 1),
              ("ram_read_pin", "A_REN", 1), ("ram_addr_pin", "A_ADDR", 6), ("ram_wdata_pin", "A_DIN", 64)]

MITER_HEAD = """module lane_miter (
    input wire        clk,
    input wire        rst_n,
    input wire [12:0] sample,
    input wire [1:0]  phase,
    input wire [6:0]  cfg_addr,
    input wire [15:0] cfg_wdata,
    input wire        cfg_write,
    input wire        cfg_write_next
);
    wire [15:0] cfg_rdata_original, cfg_rdata_mutant;
    wire        found_original, found_mutant;
    wire [9:0]  energy_original, energy_mutant;
    reg  [63:0] ram_rdata_original, ram_rdata_mutant;
"""

MITER_BODY = """
    // a channel's threshold in the original
    function [15:0] threshold_of;
        input [1:0] phase;
        threshold_of = phase[1] ? threshold_original[47:32] : (phase[0] ? threshold_original[31:16] : threshold_original[15:0]);
    endfunction

    // One tail memory for both lanes, written by the original, as the kit's
    // model behaves with the byte mask tied high. The asserts hold the
    // mutant's writes to the same, so it reads the contents its own memory
    // would hold; each lane reads at its own address.
    reg [63:0] memory [0:63];

    always @(posedge ram_clk_original)
        if (ram_enable_pin_original & ram_write_pin_original) begin
            memory[ram_addr_pin_original] <= ram_wdata_pin_original;
            if (ram_read_pin_original)
                ram_rdata_original <= ram_wdata_pin_original;
        end else if (ram_enable_pin_original & ram_read_pin_original)
            ram_rdata_original <= memory[ram_addr_pin_original];

    always @(posedge ram_clk_mutant)
        if (ram_enable_pin_mutant & ram_write_pin_mutant) begin
            if (ram_read_pin_mutant)
                ram_rdata_mutant <= ram_wdata_pin_mutant;
        end else if (ram_enable_pin_mutant & ram_read_pin_mutant)
            ram_rdata_mutant <= memory[ram_addr_pin_mutant];

    // The clock toggles in every step, from low with the reset asserted, and
    // the inputs change only with its rising edge, as the partition's input
    // registers and reset synchronizer drive them. A write is announced by
    // cfg_write_next in the cycle before, as the partition does.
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
            else
                assume (!cfg_write | inputs_last[0]);
        end
    end

    // memory writes
    // The macro's clock and enable follow the candidate flag, so the two
    // lanes may differ there while the memory is not written. A write must
    // take the same clock edge in both.
    reg write_last = 1'b0;
    reg [1:0] ram_clk_last = 2'b00;

    always @($global_clock) begin
        write_last <= ram_enable_pin_original & ram_write_pin_original;
        ram_clk_last <= {ram_clk_original, ram_clk_mutant};
    end

    always @(*) begin
        if (started) begin
            assert (found_original == found_mutant);
            assert (energy_original == energy_mutant);
            assert (cfg_rdata_original == cfg_rdata_mutant);
            assert (!write_last | ((ram_clk_original & !ram_clk_last[1]) == (ram_clk_mutant & !ram_clk_last[0])));
            assert (!ram_write_pin_original | (ram_enable_pin_original == ram_enable_pin_mutant));
            assert (ram_write_pin_original == ram_write_pin_mutant);
            assert (ram_wdata_pin_original == ram_wdata_pin_mutant);
            assert (!ram_write_pin_original | (ram_addr_pin_original == ram_addr_pin_mutant));
@INVARIANT@
        end
    end
endmodule
"""

# The pair is built first, with the twin multipliers shared: where the
# mutant's multiplier has the original's operands it takes the original's
# product. That is the same function, but it spares the solver a proof that
# two multipliers agree, which it could not finish.
PAIR_SCRIPT = r"""from pyosys import libyosys as ys

design = ys.Design()
for command in {commands!r}:
    ys.run_pass(command, design)

module = design.top_module()
products = {{cell.name.str(): cell for cell in module.cells_.values() if cell.type.str() == "$mul"}}
shared = 0
for name, cell in products.items():
    if "u_mutant." not in name:
        continue
    twin = products[name.replace("u_mutant.", "u_original.")]
    port = {{pin: ys.IdString("\\" + pin) for pin in "ABY"}}
    product = cell.getPort(port["Y"])
    real = ys.SigSpec(module.addWire(ys.IdString(f"\\shared{{shared}}_real"), product.size()))
    same = [ys.SigSpec(module.addWire(ys.IdString(f"\\shared{{shared}}_same_{{pin}}"), 1)) for pin in "AB"]
    both = ys.SigSpec(module.addWire(ys.IdString(f"\\shared{{shared}}_same"), 1))
    cell.setPort(port["Y"], real)
    for pin, flag in zip("AB", same):
        module.addEq(ys.IdString(f"\\shared{{shared}}_eq_{{pin}}"), cell.getPort(port[pin]), twin.getPort(port[pin]), flag)
    module.addAnd(ys.IdString(f"\\shared{{shared}}_and"), same[0], same[1], both)
    module.addMux(ys.IdString(f"\\shared{{shared}}_mux"), real, twin.getPort(port["Y"]), both, product)
    shared += 1
print(f"shared multipliers: {{shared}}")
for wire in module.wires_.values():
    if wire.port_input or wire.port_output:
        port = wire.name.str().lstrip("\\")
        print(f"port {{port}} {{wire.width}}")
ys.run_pass("write_rtlil lane_pair.il", design)
"""

SBY = """[options]
mode prove
depth {depth}
multiclock on
timeout {timeout}

[engines]
smtbmc {solver}

[script]
read_rtlil lane_pair.il
read_verilog -formal -sv lane_miter.sv
hierarchy -top lane_miter
prep -top lane_miter

[files]
lane_pair.il
lane_miter.sv
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--depth", type=int, default=8)
    # The installed Yices can pass a false property on a 64-bit sum. Our sums
    # are narrower, but Z3 keeps the verdict independent of that count.
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # the mutant's lane, the original's other modules
    for name in LANE_FILES:
        (args.out / name).write_text(Path("rtl", name).read_text())
    anchor, old, new = MUTANTS[args.mutant]
    lane = Path("rtl/tpg_lane.v").read_text()
    start = lane.index(anchor)
    end = lane.index(");", start)
    if lane.count(anchor) != 1 or lane[start:end].count(old) != 1:
        sys.exit(f"FAIL gate mutant proof: '{old}' is not found once in {anchor}")
    lane = lane[:start] + lane[start:end].replace(old, new) + lane[end:]
    (args.out / "tpg_lane_mutant.v").write_text(lane.replace("module tpg_lane #", "module tpg_lane_mutant #", 1))
    (args.out / "lane_pair.v").write_text(PAIR)
    (args.out / "gate_cell.v").write_text(GATE_CELL)
    (args.out / "macro_box.v").write_text(MACRO_BOX)

    # internal registers and the macro's pins become ports of the pair
    found = re.search(r"parameter TAIL_LEN = (\d+)", lane)
    if found is None:
        sys.exit("FAIL gate mutant proof: rtl/tpg_lane.v gives no TAIL_LEN")
    invariant = INVARIANT + pending(int(found.group(1)))
    signals = [(name, path, width) for name, path, width, _ in invariant]
    signals += [(name, f"u_tail.u_ram.u_macro.{pin}", width) for name, pin, width in MACRO_PINS]
    expose = []
    for copy in ("original", "mutant"):
        selection = " ".join(f"w:u_{copy}.{path}" for _, path, _ in signals if "u_macro" not in path)
        expose.append(f"expose lane_pair/{selection.replace(' ', ' lane_pair/')}")
    commands = [f"read_verilog -formal {' '.join(LANE_FILES)} tpg_lane_mutant.v gate_cell.v",
                "read_verilog -lib macro_box.v", "read_verilog -formal lane_pair.v", "hierarchy -top lane_pair",
                "proc", "flatten", "expose -evert t:RM_IHPSG13_1P_64x64_c2_bm_bist"] + expose
    (args.out / "pair.py").write_text(PAIR_SCRIPT.format(commands=commands))
    pair = subprocess.run(["yosys", "-q", "-y", "pair.py"], cwd=args.out, capture_output=True, text=True)
    (args.out / "pair.log").write_text(pair.stdout + pair.stderr)
    if pair.returncode != 0 or "shared multipliers: 9" not in pair.stdout:
        print(f"FAIL gate mutant proof {args.mutant}: the pair was not built, see {args.out}/pair.log")
        return 1
    widths = {port: int(width) for port, width in re.findall(r"^port (\S+) (\d+)$", pair.stdout, re.M)}

    head = [MITER_HEAD]
    ports = []
    for name, path, width in signals:
        sizes = {widths.get(f"u_{copy}.{path}") for copy in ("original", "mutant")}
        if None in sizes or len(sizes) != 1 or width not in (None, *sizes):
            sys.exit(f"FAIL gate mutant proof: {path} is {sorted(sizes, key=str)} bits in the pair, listed {width}")
        head.append(f"    wire [{sizes.pop() - 1}:0] {name}_original, {name}_mutant;\n")
        for copy in ("original", "mutant"):
            ports.append(f"        .\\u_{copy}.{path} ({name}_{copy})")
    head.append("""
    lane_pair u_pair (
        .clk(clk), .rst_n(rst_n), .sample(sample), .phase(phase),
        .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_write(cfg_write), .cfg_write_next(cfg_write_next),
        .cfg_rdata_original(cfg_rdata_original), .found_original(found_original), .energy_original(energy_original),
        .cfg_rdata_mutant(cfg_rdata_mutant), .found_mutant(found_mutant), .energy_mutant(energy_mutant),
        .\\u_original.u_tail.u_ram.u_macro.A_DOUT (ram_rdata_original),
        .\\u_mutant.u_tail.u_ram.u_macro.A_DOUT (ram_rdata_mutant),
""" + ",\n".join(ports) + "\n    );\n")
    checks = INTERNAL + "\n".join(
        f"            assert (!({when}) | ({name}_original == {name}_mutant));" for name, _, _, when in invariant)
    miter = "".join(head) + MITER_BODY.replace("@INVARIANT@", checks)
    (args.out / "lane_miter.sv").write_text(miter.replace("RUNNING", f"({RUNNING})"))
    (args.out / "proof.sby").write_text(SBY.format(depth=args.depth, solver=args.solver, timeout=args.timeout))

    shutil.rmtree(args.out / "proof", ignore_errors=True)
    started = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=args.out, capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL gate mutant proof {args.mutant}: SBY did not start ({error})")
        return 1
    seconds = time.monotonic() - started
    (args.out / "sby.log").write_text(result.stdout + result.stderr)
    status_file = args.out / "proof" / "status"
    status = status_file.read_text().split() if status_file.exists() else []

    # only a finished proof passes
    if result.returncode == 0 and status[:1] == ["PASS"]:
        print(f"PASS gate mutant proof {args.mutant}: outputs equal, k-induction depth {args.depth}, "
              f"smtbmc {args.solver}, {seconds:.0f} s")
        return 0
    verdict = status[0] if status else "no status"
    print(f"FAIL gate mutant proof {args.mutant}: {verdict} after {seconds:.0f} s with smtbmc {args.solver}, "
          f"see {args.out}/sby.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
