#!/usr/bin/env python3
"""Prove the lane's outputs unchanged by the candidate qualification of the tail read, by k-induction from reset.

The lane in rtl/ is set against release 1.1's lane, read from git into the
work folder with every module renamed, and SBY (smtbmc on Z3, multiclock)
proves found, energy and cfg_rdata equal in every cycle from reset, for any
inputs. A mutant name puts a changed copy of the current lane in its place:
a power-only change must still pass, a qualification made too strict
must fail on the candidate terms of the invariant, and a start that no
longer holds off the decisions must fail from reset. An induction that fails
gives UNKNOWN and a trace from a state that the invariant allows, which need
not be reachable from reset. The current lane keeps each pending entry and
each filter product in fewer bits, and the invariant holds them equal to the
released registers sign-extended.

Assumptions and abstractions:
- cfg_write at cycle t+1 implies cfg_write_next at cycle t. In tpg_partition
  cfg_write_next is the partition's own cfg_write for this lane, which its
  input register turns into the lane's cfg_write one edge later.
- scan_en is low. The clock toggles in every step, from low with the reset
  asserted in the first step, and every input (the reset too, which may
  assert again later) changes only with its rising edge. Clock gates are the kit cell's function, a latch open while the clock
  is low and an AND.
- Both tail memories are one array, the kit's model with the byte mask tied
  high and no BIST: written by the released lane, each lane reading at its
  own address into its own output register. Both are free at power-up. The
  proof asserts that the current lane writes exactly when, where and what the
  released lane writes, so the array is also what its own memory would hold.
- Each of the current lane's multipliers takes the released lane's product
  wherever its operands equal its twin's, which is the same function.
- Each of the released lane's filter products is a free value, held to the
  bits that the current lane keeps wherever its sample lies within
  +/-32760. A lemma on a multiplier of the same widths is proved first, and
  the invariant holds every linearized sample in that range. With the
  multipliers' arithmetic left in the pair, Z3 had not finished the
  induction of stored_clear_dropped after 20 minutes.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

RELEASE = "7cfb59a"
LANE_FILES = ["clock_gate.v", "tpg_lane_regs.v", "tpg_lane_filter.v", "tpg_lane_correct.v", "tail_ram.v",
              "tpg_lane_tail.v", "tpg_lane.v"]
LANE_MODULES = [name[:-2] for name in LANE_FILES]

# largest linearized sample, 4095 shifted by the largest gain shift
SAMPLE_LIMIT = 4095 << 3

ASSUMPTIONS = ("cfg_write(t+1) implies cfg_write_next(t); LANE_CTRL writes leave MASK at 0; "
               "scan_en low, reset in the first step, "
               "inputs change at the rising edge; "
               "one shared tail array written by release 1.1's lane, the current lane's writes asserted equal; "
               "twin multipliers shared where their operands agree; "
               f"released filter products free within the current lane's bits where the sample is within "
               f"+/-{SAMPLE_LIMIT}, a lemma proved on the multiplier")

# a start that leaves the stored values to the shift
STORED_CLEAR = "        end else if (clear) begin\n            for (s = 1; s <= 5; s = s + 1)\n"
STORED_KEPT = "        end else if (1'b0) begin\n            for (s = 1; s <= 5; s = s + 1)\n"

# Changed copies of the current lane: file, then text found once and its
# replacement, one pair for each edit. Each lane either passes (no output can
# see the change, only power) or must fail, because the qualification became
# too strict or a start no longer holds off the decisions.
MUTANTS = {
    "candidate_stuck_high": ("pass", "tpg_lane_correct.v",
                             "assign candidate = ~r_d[19] & candidate_rises & (candidate_clears | threshold_write);",
                             "assign candidate = 1'b1;"),
    "macro_gate_enable_stuck": ("pass", "tpg_lane_tail.v",
                                ".enable((ram_clock_enable & macro_enable) | ~rst_n)", ".enable(1'b1)"),
    "read_gate_enable_open": ("pass", "tpg_lane_tail.v",
                              ".enable((ram_clock_enable & read_done) | ~rst_n)", ".enable(ram_clock_enable | ~rst_n)"),
    "product_gate_enable_run": ("pass", "tpg_lane_tail.v",
                                ".enable((run & candidate_3) | ~rst_n)", ".enable(run | ~rst_n)"),
    "clears_stuck_high": ("pass", "tpg_lane_correct.v",
                          "(candidate_clears | threshold_write);", "(1'b1 | threshold_write);"),
    "ram_read_access_stuck": ("pass", "tpg_lane_tail.v",
                              "ram_read <= run | (tail_access & tail_read);", "ram_read <= run | 1'b1;"),
    "candidate_3_not_reset": ("pass", "tpg_lane_tail.v",
                              "            candidate_3 <= 1'b0;\n", ""),
    "access_clock_stuck": ("pass", "tpg_lane_regs.v",
                           "assign ram_clock_enable = run | tail_access | access_d | read_d[1];",
                           "assign ram_clock_enable = run | tail_access | 1'b1 | read_d[1];"),
    # clear stuck at 0 for the stored values, a survivor at both levels
    "stored_clear_dropped": ("pass", "tpg_lane_correct.v", STORED_CLEAR, STORED_KEPT),
    "threshold_write_dropped": ("fail", "tpg_lane_correct.v",
                                "(candidate_clears | threshold_write);", "candidate_clears;"),
    "clears_threshold_plus_one": ("fail", "tpg_lane_correct.v",
                                  "r_d[18:0] > {3'd0, candidate_threshold};",
                                  "r_d[18:0] > {3'd0, candidate_threshold} + 19'd1;"),
    "write_next_dropped": ("fail", "tpg_lane.v",
                           ".threshold_write(cfg_write | cfg_write_next)", ".threshold_write(cfg_write)"),
    "stored_clear_dropped_no_holdoff": ("fail", "tpg_lane_correct.v", STORED_CLEAR, STORED_KEPT,
                                        "holdoff <= HOLDOFF;", "holdoff <= holdoff;"),
}

# A mutant that changes a register which the invariant holds equal gives
# its own terms in place of that equality.
MUTANT_INVARIANT = {
    # the memory also reads during a tail write, which no read data register
    # keeps: read data loads after a read command or for a candidate only
    "ram_read_access_stuck": (["ram_read"], """
            assert (!ram_read_released | ram_read_current);"""),
    # the memory's port registers also load while the lane is stopped and
    # idle, so they are equal only while it runs and at a tail command
    "access_clock_stuck": (["ram_enable", "ram_write", "ram_read", "ram_addr", "ram_wdata"], """
            assert (!(run_d_released | ram_access_current) | ((ram_enable_released == ram_enable_current)
                & (ram_read_released == ram_read_current) & (ram_write_released == ram_write_current)
                & (ram_addr_released == ram_addr_current)));
            assert (!ram_access_current | (ram_wdata_released == ram_wdata_current));
            assert (!ram_write_current | ram_access_current);
            assert (!ram_enable_current | run_d_released | ram_access_current);"""),
    # A start leaves the stored values to the shift, which rewrites stage s
    # by hold-off 24 - s. The candidate flag compares with stored[3], so it
    # is equal from hold-off 21, and a value's own flag reaches it as
    # candidate_2 by hold-off 20 and candidate_3 by 19.
    "stored_clear_dropped": ([f"stored{stage}" for stage in range(1, 6)], "".join(f"""
            assert (!(holdoff_released <= 5'd{24 - stage}) | (stored{stage}_released == stored{stage}_current));"""
        for stage in range(1, 6))),
}

# A mutant whose candidate flag differs for a while after a start needs the
# candidate terms only from the hold-off at which its flag is equal again.
MUTANT_QUALIFIES = {
    "stored_clear_dropped": ("holdoff_released <= 5'd20", "holdoff_released <= 5'd19"),
}

# Registers that the two lanes hold equal in every cycle. A width of None is
# read from the design, as is every other width to check it.
EQUAL = [
    ("run", "run", 1),
    ("run_d", "u_regs.run_d", 1),
    ("tail_rejected", "u_regs.tail_rejected", 1),
    ("tail_addr", "tail_addr", 6),
    ("access_d", "u_regs.access_d", 1),
    ("read_d", "u_regs.read_d", 3),
    ("tail_data", "tail_data", 64),
    ("pedestal", "pedestal", 36),
    ("gain_shift", "gain_shift", 6),
    ("threshold", "threshold", 48),
    ("energy_shift", "energy_shift", 9),
    ("coeff", "coeff", 120),
    ("ram_enable", "u_tail.ram_enable", 1),
    ("ram_write", "u_tail.ram_write", 1),
    ("ram_read", "u_tail.ram_read", 1),
    ("ram_addr", "u_tail.ram_addr", 6),
    ("ram_wdata", "u_tail.ram_wdata", 64),
    ("x_l", "u_filter.x_l", 16),
    ("gain_l", "u_filter.gain_l", 1),
    ("phase_l", "u_filter.phase_l", 2),
    ("coeff_l", "u_filter.coeff_l", 40),
] + [
    (f"history{tap}", f"u_filter.history[{tap}]", 16) for tap in range(1, 13)
] + [
    (f"product{tap}", f"u_filter.product[{tap}]", None) for tap in range(5)
] + [
    ("gain_f1", "u_filter.gain_f1", 1),
    ("phase_f1", "u_filter.phase_f1", 2),
    ("y", "u_filter.y", 20),
    ("y_gain", "u_filter.y_gain", 1),
    ("y_phase", "u_filter.y_phase", 2),
    ("r_c", "u_correct.r_c", 20),
    ("gain_c", "u_correct.gain_c", 1),
    ("phase_c", "u_correct.phase_c", 2),
    ("r_d", "u_correct.r_d", 20),
    ("holdoff", "u_correct.holdoff", 5),
    ("found_d", "u_correct.found_d", 1),
    ("pending1", "u_correct.pending1", None),
    ("pending2", "u_correct.pending2", None),
    ("pending3", "u_correct.pending3", None),
] + [
    (f"stored{stage}", f"u_correct.stored[{stage}]", 20) for stage in range(1, 6)
] + [
    ("energy_s1", "u_tail.energy_s[1]", 10),
    ("shift_s1", "u_tail.shift_s[1]", 3),
]

# registers that the current lane skips for values that cannot become pulses
SKIPPED = [
    ("read_data", "u_tail.read_data", 64),
    ("energy_s2", "u_tail.energy_s[2]", 10),
    ("energy_s3", "u_tail.energy_s[3]", 10),
    ("shift_s2", "u_tail.shift_s[2]", 3),
    ("shift_s3", "u_tail.shift_s[3]", 3),
    ("corr", "u_tail.corr", 72),
    ("energy_d", "u_correct.energy_d", 10),
]

# Released registers that the current lane keeps in narrower parts: its
# registers, lowest part first, each sign-extended to its share of the
# released width. The pending corrections are one register for each entry,
# and the products drop the bit that repeats their sign.
def narrowed(tail_len):
    parts = {
        "pending1": [f"u_correct.g_pending[{entry}].first" for entry in range(1, tail_len)],
        "pending2": [f"u_correct.g_pending[{entry}].g_later.second" for entry in range(2, tail_len)],
        "pending3": [f"u_correct.g_pending[{entry}].g_later.third" for entry in range(2, tail_len)],
    }
    parts.update({f"product{tap}": [f"u_filter.product[{tap}]"] for tap in range(5)})
    return parts


# the current lane's own qualification registers
CURRENT = [
    ("candidate_2", "u_tail.candidate_2", 1),
    ("candidate_3", "u_tail.candidate_3", 1),
    ("ram_access", "u_tail.ram_access", 1),
    ("read_done", "u_tail.read_done", 1),
    ("mask", "mask", 3),
]

MACRO_PINS = [("ram_clk", "A_CLK", 1), ("ram_enable_pin", "A_MEN", 1), ("ram_write_pin", "A_WEN", 1),
              ("ram_read_pin", "A_REN", 1), ("ram_addr_pin", "A_ADDR", 6), ("ram_wdata_pin", "A_DIN", 64)]

# The inductive invariant beyond the equal registers. A value that can still
# be found (qualifies_2 one edge after it left r_d, qualifies_3 one edge
# later, with the threshold of its own phase) had the candidate flag, so its
# tail word and energy are equal in both lanes when the decision selects
# them. A tail read while stopped returns the same word in both.
INVARIANT = """
            assert (mask_current == 3'd0);
            assert (ram_access_current == access_d_released);
            assert (!ram_write_released | ram_access_current);
            assert (!run_d_released | (ram_enable_released & ram_read_released));
            assert (!read_d_released[1] | ((ram_rdata_released == ram_rdata_current) & read_done_current));
            assert (!read_d_released[2] | (read_data_released == read_data_current));
            assert (!(run_d_released & qualifies_2) | (candidate_2_current & read_done_current
                & (ram_rdata_released == ram_rdata_current)
                & (energy_s2_released == energy_s2_current) & (shift_s2_released == shift_s2_current)));
            assert (!(run_d_released & qualifies_3) | (candidate_3_current
                & (read_data_released == read_data_current)
                & (energy_s3_released == energy_s3_current) & (shift_s3_released == shift_s3_current)));
            assert (!found_d_released | ((corr_released == corr_current) & (energy_d_released == energy_d_current)));
"""

# a linearized sample is a 12-bit difference shifted by at most three, so each product fits 23 bits
INVARIANT += "".join(
    f"""            assert (($signed({name}_released) >= -16'sd{SAMPLE_LIMIT}) & ($signed({name}_released) <= 16'sd{SAMPLE_LIMIT}));\n"""
    for name in ["x_l"] + [f"history{tap}" for tap in range(1, 13)])

LEMMA = """module product_lemma (
    input wire [{a_width}:0] weight,
    input wire [{b_width}:0] sample
);
    wire {sign}[{a_width}:0] a = weight;
    wire {sign}[{b_width}:0] b = sample;
    wire {sign}[{y_width}:0] product = a * b;

    always @(*)
        if (($signed(sample) >= -{b_bits}'sd{limit}) & ($signed(sample) <= {b_bits}'sd{limit}))
            assert (product[{y_width}:{kept}] == {{{spread}{{product[{kept}]}}}});
endmodule
"""

LEMMA_SBY = """[options]
mode prove
depth 1

[engines]
smtbmc {solver}

[script]
read_verilog -formal -sv product_lemma.sv
prep -top product_lemma

[files]
product_lemma.sv
"""

PAIR = """module lane_pair (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [12:0] sample,
    input  wire [1:0]  phase,
    input  wire [6:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    input  wire        cfg_write,
    input  wire        cfg_write_next,
    output wire [15:0] cfg_rdata_released,
    output wire        found_released,
    output wire [9:0]  energy_released,
    output wire [15:0] cfg_rdata_current,
    output wire        found_current,
    output wire [9:0]  energy_current
);
    tpg_lane_released u_released (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample(sample), .phase(phase),
        .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_write(cfg_write),
        .cfg_rdata(cfg_rdata_released), .found(found_released), .energy(energy_released));
    tpg_lane u_current (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample(sample), .phase(phase),
        .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_write(cfg_write), .cfg_write_next(cfg_write_next),
        .cfg_rdata(cfg_rdata_current), .found(found_current), .energy(energy_current));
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

MITER_HEAD = """module lane_miter (
    input wire        clk,
    input wire        rst_n,
    input wire [12:0] sample,
    input wire [1:0]  phase,
    input wire [6:0]  cfg_addr,
    input wire [15:0] cfg_wdata,
    input wire        cfg_write,
    input wire        cfg_write_next,
@FREE@
);
    wire [15:0] cfg_rdata_released, cfg_rdata_current;
    wire        found_released, found_current;
    wire [9:0]  energy_released, energy_current;
    reg  [63:0] ram_rdata_released, ram_rdata_current;
"""

MITER_BODY = """
    // tail array
    // Only the released lane writes it. The asserts below hold the current
    // lane's write strobes to the same, so it reads what its own memory
    // would hold.
    reg [63:0] memory [0:63];

    always @(posedge ram_clk_released)
        if (ram_enable_pin_released & ram_write_pin_released) begin
            memory[ram_addr_pin_released] <= ram_wdata_pin_released;
            if (ram_read_pin_released)
                ram_rdata_released <= ram_wdata_pin_released;
        end else if (ram_enable_pin_released & ram_read_pin_released)
            ram_rdata_released <= memory[ram_addr_pin_released];

    always @(posedge ram_clk_current)
        if (ram_enable_pin_current & ram_write_pin_current) begin
            if (ram_read_pin_current)
                ram_rdata_current <= ram_wdata_pin_current;
        end else if (ram_enable_pin_current & ram_read_pin_current)
            ram_rdata_current <= memory[ram_addr_pin_current];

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

    // A write to the lane was announced on cfg_write_next one cycle before,
    // as the partition's input register delays it.
    reg write_next_last;

    always @(posedge clk)
        write_next_last <= cfg_write_next;

    always @(*)
        if (started)
            assume (!cfg_write | write_next_last);

    // Release 1.1's lane has no channel mask, so MASK stays 0: a LANE_CTRL
    // write sets RUN alone.
    always @(*)
        assume (!(cfg_write & (cfg_addr == 7'h00)) | (cfg_wdata[3:1] == 3'd0));

    // write strobes at each macro's pins, as the macro samples them
    reg        ram_clk_released_last, ram_clk_current_last;
    reg        strobe_released_last, strobe_current_last;
    reg [5:0]  ram_addr_released_last, ram_addr_current_last;
    reg [63:0] ram_wdata_released_last, ram_wdata_current_last;

    always @($global_clock) begin
        ram_clk_released_last <= ram_clk_released;
        ram_clk_current_last <= ram_clk_current;
        strobe_released_last <= ram_enable_pin_released & ram_write_pin_released;
        strobe_current_last <= ram_enable_pin_current & ram_write_pin_current;
        ram_addr_released_last <= ram_addr_pin_released;
        ram_addr_current_last <= ram_addr_pin_current;
        ram_wdata_released_last <= ram_wdata_pin_released;
        ram_wdata_current_last <= ram_wdata_pin_current;
    end

    wire write_released = ram_clk_released & ~ram_clk_released_last & strobe_released_last;
    wire write_current = ram_clk_current & ~ram_clk_current_last & strobe_current_last;

    // what the decision of each stored value will need
    function [15:0] pick;
        input [47:0] threshold;
        input [1:0]  phase;
        pick = phase[1] ? threshold[47:32] : (phase[0] ? threshold[31:16] : threshold[15:0]);
    endfunction

    wire qualifies_2 = ~stored1_released[19] & ($signed(stored1_released) > $signed(stored4_released))
        & ((stored1_released[18:0] > {3'd0, pick(threshold_released, y_phase_released)}) | cfg_write)@SETTLED_2@;
    wire qualifies_3 = ~stored2_released[19] & ($signed(stored2_released) > $signed(stored5_released))
        & (stored2_released[18:0] > {3'd0, pick(threshold_released, phase_c_released)})@SETTLED_3@;

    always @(*) begin
        if (started) begin
            assert (found_released == found_current);
            assert (energy_released == energy_current);
            assert (cfg_rdata_released == cfg_rdata_current);
            assert (write_released == write_current);
            assert (!write_released | ((ram_addr_released_last == ram_addr_current_last)
                & (ram_wdata_released_last == ram_wdata_current_last)));
@EQUAL@
@INVARIANT@
        end
    end

    // Each released filter product is free, within the bits that the current
    // lane keeps wherever its sample is a linearized one. The product lemma
    // proves that of the multiplier.
    always @(*) begin
@PRODUCTS@
    end
endmodule
"""

# The pair is built first, with the twin multipliers shared: where the
# current lane's multiplier has the released one's operands it takes the
# released one's product. Twins are paired by unit and by their order in it.
PAIR_SCRIPT = r"""import re
from pyosys import libyosys as ys

design = ys.Design()
for command in {commands!r}:
    ys.run_pass(command, design)

module = design.top_module()
units = {{}}
for cell in module.cells_.values():
    if cell.type.str() != "$mul":
        continue
    match = re.search(r"u_(released|current)\.\\?(u_\w+)\..*\$(\d+)$", cell.name.str())
    units.setdefault((match.group(1), match.group(2)), []).append((int(match.group(3)), cell))
shared = 0
for (lane, unit), cells in sorted(units.items()):
    if lane != "current":
        continue
    twins = sorted(units[("released", unit)], key=lambda entry: entry[0])
    for (_, cell), (_, twin) in zip(sorted(cells, key=lambda entry: entry[0]), twins):
        port = {{pin: ys.IdString("\\" + pin) for pin in "ABY"}}
        for pin in "ABY":
            if cell.getPort(port[pin]).size() != twin.getPort(port[pin]).size():
                raise SystemExit(f"multiplier {{cell.name.str()}} has no twin of its width")
        product = cell.getPort(port["Y"])
        real = ys.SigSpec(module.addWire(ys.IdString(f"\\shared{{shared}}_real"), product.size()))
        same = [ys.SigSpec(module.addWire(ys.IdString(f"\\shared{{shared}}_same_{{pin}}"), 1)) for pin in "AB"]
        both = ys.SigSpec(module.addWire(ys.IdString(f"\\shared{{shared}}_same"), 1))
        cell.setPort(port["Y"], real)
        for pin, flag in zip("AB", same):
            module.addEq(ys.IdString(f"\\shared{{shared}}_eq_{{pin}}"), cell.getPort(port[pin]),
                         twin.getPort(port[pin]), flag)
        module.addAnd(ys.IdString(f"\\shared{{shared}}_and"), same[0], same[1], both)
        module.addMux(ys.IdString(f"\\shared{{shared}}_mux"), real, twin.getPort(port["Y"]), both, product)
        shared += 1
print(f"shared multipliers: {{shared}}")

# The released filter's products become free values, each with its sample
# operand, which the miter limits to what the multiplier can give.
filters = sorted(units[("released", "u_filter")], key=lambda entry: entry[0])
for index, (_, cell) in enumerate(filters):
    port = {{pin: ys.IdString("\\" + pin) for pin in "ABY"}}
    widths = [cell.getParam(ys.IdString(f"\\{{name}}")).as_int() for name in
              ("A_WIDTH", "A_SIGNED", "B_WIDTH", "B_SIGNED", "Y_WIDTH")]
    print("filter product", index, *widths)
    product = cell.getPort(port["Y"])
    cell.setPort(port["Y"], ys.SigSpec(module.addWire(ys.IdString(f"\\filter_unused{{index}}"), product.size())))
    free = module.addWire(ys.IdString(f"\\filter_product{{index}}"), product.size())
    free.port_input = True
    module.connect(product, ys.SigSpec(free))
    sample = module.addWire(ys.IdString(f"\\filter_sample{{index}}"), cell.getPort(port["B"]).size())
    sample.port_output = True
    module.connect(ys.SigSpec(sample), cell.getPort(port["B"]))
module.fixup_ports()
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


def released_lane(out, release):
    # release 1.1's lane with its modules renamed, straight from git
    names = re.compile(r"\b(" + "|".join(LANE_MODULES) + r")\b")
    for name in LANE_FILES:
        shown = subprocess.run(["git", "show", f"{release}:rtl/{name}"], capture_output=True, text=True)
        if shown.returncode != 0:
            raise SystemExit(f"FAIL lane power proof: git show {release}:rtl/{name} failed: {shown.stderr.strip()}")
        (out / f"{name[:-2]}_released.v").write_text(names.sub(r"\1_released", shown.stdout))


def current_lane(out, mutant):
    for name in LANE_FILES:
        (out / name).write_text(Path("rtl", name).read_text())
    if mutant is None:
        return
    _, name, *edits = MUTANTS[mutant]
    text = (out / name).read_text()
    for old, new in zip(edits[0::2], edits[1::2]):
        if text.count(old) != 1:
            raise SystemExit(f"FAIL lane power proof {mutant}: '{old}' is not found once in rtl/{name}")
        text = text.replace(old, new)
    (out / name).write_text(text)


def tail_length():
    # the lane's own default, with which the pair instantiates it
    found = re.search(r"parameter TAIL_LEN = (\d+)", Path("rtl/tpg_lane.v").read_text())
    if found is None:
        raise SystemExit("FAIL lane power proof: rtl/tpg_lane.v gives no TAIL_LEN")
    return int(found.group(1))


def probes(parts):
    # (miter name, path in the lane, listed width or None, lane)
    signals = EQUAL + SKIPPED + [(name, f"u_tail.u_ram.u_macro.{pin}", width) for name, pin, width in MACRO_PINS]
    lanes = []
    for name, path, width in signals:
        lanes.append((name, path, width, "released"))
        if name in parts:
            lanes += [(f"{name}_part{index}", part, None, "current") for index, part in enumerate(parts[name])]
        else:
            lanes.append((name, path, width, "current"))
    lanes += [(name, path, width, "current") for name, path, width in CURRENT]
    return lanes


def expose_commands(lanes):
    # internal registers and the macro's pins become ports of the pair
    expose = []
    for copy in ("released", "current"):
        paths = [path for _, path, _, lane in lanes if lane == copy and "u_macro" not in path]
        expose.append("expose " + " ".join(f"lane_pair/w:u_{copy}.{path}" for path in paths))
    return expose


def write_miter(out, mutant, lanes, parts, widths, products, kept):
    dropped, extra = MUTANT_INVARIANT.get(mutant, ([], ""))
    settled = [f" & ({term})" for term in MUTANT_QUALIFIES.get(mutant, ())] or ["", ""]
    free = ",\n".join(f"    input wire [{y_width - 1}:0] filter_product{index}"
                       for index, (_, _, _, _, y_width) in enumerate(products))
    head = [MITER_HEAD.replace("@FREE@", free)]
    for index, (_, _, b_width, _, _) in enumerate(products):
        head.append(f"    wire [{b_width - 1}:0] filter_sample{index};\n")
    declared = {}
    for name, path, width, copy in lanes:
        port = f"u_{copy}.{path}"
        if port not in widths:
            raise SystemExit(f"FAIL lane power proof: the pair has no {port}")
        if width is not None and width != widths[port]:
            raise SystemExit(f"FAIL lane power proof: {port} is {widths[port]} bits, listed {width}")
        declared[(name, copy)] = widths[port]
        head.append(f"    wire [{widths[port] - 1}:0] {name}_{copy};\n")

    # Each narrowed part is sign-extended to its share of the released
    # register, which gives the current lane's value in the released form.
    for name, paths in parts.items():
        total = declared[(name, "released")]
        share = total // len(paths)
        if share * len(paths) != total:
            raise SystemExit(f"FAIL lane power proof: {name} of {total} bits does not split into {len(paths)} parts")
        pieces = []
        for index in reversed(range(len(paths))):
            part = f"{name}_part{index}_current"
            width = declared[(f"{name}_part{index}", "current")]
            if width > share:
                raise SystemExit(f"FAIL lane power proof: {paths[index]} of {width} bits is wider than {share}")
            pieces.append(part if width == share else f"{{{{{share - width}{{{part}[{width - 1}]}}}}, {part}}}")
        head.append(f"    wire [{total - 1}:0] {name}_current = {{{', '.join(pieces)}}};\n")

    ports = [f"        .\\u_{copy}.{path} ({name}_{copy})" for name, path, _, copy in lanes]
    head.append("""
    lane_pair u_pair (
        .clk(clk), .rst_n(rst_n), .sample(sample), .phase(phase),
        .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_write(cfg_write), .cfg_write_next(cfg_write_next),
        .cfg_rdata_released(cfg_rdata_released), .found_released(found_released), .energy_released(energy_released),
        .cfg_rdata_current(cfg_rdata_current), .found_current(found_current), .energy_current(energy_current),
        .\\u_released.u_tail.u_ram.u_macro.A_DOUT (ram_rdata_released),
        .\\u_current.u_tail.u_ram.u_macro.A_DOUT (ram_rdata_current),
""" + "".join(f"        .filter_product{index}(filter_product{index}), .filter_sample{index}(filter_sample{index}),\n"
              for index in range(len(products))) + ",\n".join(ports) + "\n    );\n")
    limits = []
    for index, (_, _, b_width, _, y_width) in enumerate(products):
        sample, product = f"filter_sample{index}", f"filter_product{index}"
        limits.append(f"        assume (!(($signed({sample}) >= -{b_width}'sd{SAMPLE_LIMIT}) & ($signed({sample}) <= "
                      f"{b_width}'sd{SAMPLE_LIMIT})) | ({product}[{y_width - 1}:{kept - 1}] == "
                      f"{{{y_width - kept + 1}{{{product}[{kept - 1}]}}}}));")
    equal = "\n".join(f"            assert ({name}_released == {name}_current);"
                      for name, _, _ in EQUAL if name not in dropped)
    body = MITER_BODY.replace("@SETTLED_2@", settled[0]).replace("@SETTLED_3@", settled[1])
    (out / "lane_miter.sv").write_text("".join(head) + body.replace("@EQUAL@", equal)
                                       .replace("@INVARIANT@", INVARIANT.rstrip("\n") + extra)
                                       .replace("@PRODUCTS@", "\n".join(limits)))


def prove_lemma(out, products, kept, solver):
    # every filter multiplier keeps a linearized sample's product within the kept bits
    shapes = set(products)
    if len(shapes) != 1:
        return f"ERROR, the filter multipliers differ: {sorted(shapes)}"
    a_width, a_signed, b_width, b_signed, y_width = shapes.pop()
    if a_signed != b_signed:
        return "ERROR, a filter multiplier mixes signed and unsigned operands"
    if SAMPLE_LIMIT >= 1 << (b_width - 1):
        return f"ERROR, the filter multiplier's second operand of {b_width} bits cannot hold a sample"
    lemma = out / "lemma"
    shutil.rmtree(lemma, ignore_errors=True)
    lemma.mkdir(parents=True)
    (lemma / "product_lemma.sv").write_text(LEMMA.format(
        a_width=a_width - 1, b_width=b_width - 1, y_width=y_width - 1, b_bits=b_width, limit=SAMPLE_LIMIT,
        sign="signed " if a_signed else "", kept=kept - 1, spread=y_width - kept + 1))
    (lemma / "lemma.sby").write_text(LEMMA_SBY.format(solver=solver))
    try:
        result = subprocess.run(["sby", "-f", "lemma.sby"], cwd=lemma, capture_output=True, text=True)
    except OSError as error:
        return f"ERROR, SBY did not start for the product lemma ({error})"
    (lemma / "sby.log").write_text(result.stdout + result.stderr)
    status = lemma / "lemma" / "status"
    verdict = status.read_text().split()[0] if status.exists() and status.read_text().split() else "no status"
    if result.returncode != 0 or verdict != "PASS":
        return f"{verdict} in the product lemma, see {lemma}/sby.log"
    return None


def failure(out, log):
    # the first failed assert, by its text in the miter, and its step
    found = re.search(r"Assert failed in lane_miter: lane_miter\.sv:(\d+)", log)
    if found is None:
        return ""
    line = (out / "lane_miter.sv").read_text().splitlines()[int(found.group(1)) - 1].strip()
    induction = "Temporal induction failed!" in log
    steps = re.findall(r"Checking assertions in step (\d+)", log.split("BMC failed!")[0])
    where = "in the induction step" if induction else f"in step {steps[-1]} from reset" if steps else "from reset"
    trace = "trace_induct.vcd" if induction else "trace.vcd"
    return f", assert failed {where}: {line[:90]}, trace {out}/proof/engine_0/{trace}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", nargs="?", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--release", default=RELEASE)
    parser.add_argument("--depth", type=int, default=4)
    # The installed Yices can pass a false property on a 64-bit sum. Z3 keeps
    # the verdict independent of the widths here.
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    name = f"lane power proof{' ' + args.mutant if args.mutant else ''}"
    expected = f" (expected to {MUTANTS[args.mutant][0]})" if args.mutant else ""

    args.out.mkdir(parents=True, exist_ok=True)
    released_lane(args.out, args.release)
    current_lane(args.out, args.mutant)
    (args.out / "lane_pair.v").write_text(PAIR)
    (args.out / "gate_cell.v").write_text(GATE_CELL)
    (args.out / "macro_box.v").write_text(MACRO_BOX)
    parts = narrowed(tail_length())
    lanes = probes(parts)
    expose = expose_commands(lanes)
    released = " ".join(f"{module}_released.v" for module in LANE_MODULES)
    commands = [f"read_verilog -formal {released} {' '.join(LANE_FILES)} gate_cell.v",
                "read_verilog -lib macro_box.v", "read_verilog -formal lane_pair.v", "hierarchy -top lane_pair",
                "proc", "flatten", "expose -evert t:RM_IHPSG13_1P_64x64_c2_bm_bist"] + expose
    (args.out / "pair.py").write_text(PAIR_SCRIPT.format(commands=commands))
    (args.out / "proof.sby").write_text(SBY.format(depth=args.depth, solver=args.solver, timeout=args.timeout))
    try:
        pair = subprocess.run(["yosys", "-q", "-y", "pair.py"], cwd=args.out, capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL {name}: synthesis did not start ({error})")
        return 1
    (args.out / "pair.log").write_text(pair.stdout + pair.stderr)
    if pair.returncode != 0 or "shared multipliers: 9" not in pair.stdout:
        print(f"FAIL {name}: the pair was not built, see {args.out}/pair.log")
        return 1
    widths = {port: int(width) for port, width in re.findall(r"^port (\S+) (\d+)$", pair.stdout, re.M)}
    products = [tuple(int(value) for value in line.split())
                for line in re.findall(r"^filter product \d+((?: \d+){5})$", pair.stdout, re.M)]
    kept = {widths.get(f"u_current.u_filter.product[{tap}]") for tap in range(5)}
    if len(products) != 5 or len(kept) != 1 or None in kept:
        print(f"FAIL {name}: the filter products were not found, see {args.out}/pair.log")
        return 1
    kept = kept.pop()
    problem = prove_lemma(args.out, products, kept, args.solver)
    if problem:
        print(f"FAIL {name}: {problem}")
        return 1
    write_miter(args.out, args.mutant, lanes, parts, widths, products, kept)

    shutil.rmtree(args.out / "proof", ignore_errors=True)
    started = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=args.out, capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL {name}: SBY did not start ({error})")
        return 1
    seconds = time.monotonic() - started
    (args.out / "sby.log").write_text(result.stdout + result.stderr)
    status_file = args.out / "proof" / "status"
    status = status_file.read_text().split() if status_file.exists() else []
    verdict = status[0] if status else "no status"
    method = f"k-induction depth {args.depth}"

    # only a finished proof passes
    if result.returncode == 0 and verdict == "PASS":
        print(f"PASS {name}{expected}: found, energy and cfg_rdata equal to release {args.release}'s lane in "
              f"every cycle, {method}, smtbmc {args.solver}, {seconds:.0f} s; assumed: {ASSUMPTIONS}")
        return 0
    print(f"FAIL {name}{expected}: {verdict} after {seconds:.0f} s, {method}, smtbmc {args.solver}"
          f"{failure(args.out, result.stdout)}; see {args.out}/sby.log; assumed: {ASSUMPTIONS}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
