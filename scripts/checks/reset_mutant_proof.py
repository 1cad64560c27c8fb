#!/usr/bin/env python3
"""Prove a lost reset or a stuck term unobservable at the outputs of its module, by k-induction from reset.

The original module and a mutated copy share their inputs. Instances that
the proof cuts out become shared free inputs, and their own inputs are
compared like outputs. Every register of the two copies is also asserted
equal, as the inductive invariant, except where a proof states otherwise.
Registers without a reset in both copies start from the same value.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# The kit's clock gate: a latch open while CLK is low, and an AND.
GATE_CELL = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable_latched;
    always @(*)
        if (!CLK)
            enable_latched = GATE | SCE;
    assign GCLK = CLK & enable_latched;
endmodule
"""

# Readout builder in the loop that the frame path closes with the buffer.
# The buffer's macros are cut out, so their read data is free.
READOUT_LOOP = """module readout_loop{suffix} (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [10:0] head_first,
    input  wire [2:0]  head_before,
    input  wire [3:0]  head_frames,
    input  wire [3:0]  head_missing,
    input  wire [3:0]  fill,
    input  wire [15:0] events,
    input  wire        dropped_flag,
    input  wire        frame_start,
    input  wire        lock_start,
    input  wire [11:0] head_crossing,
    input  wire [23:0] head_hits,
    input  wire [59:0] pulses,
    input  wire        reply_valid,
    input  wire [10:0] reply_addr,
    input  wire [15:0] reply_data,
    output wire        pop,
    output wire        held,
    output wire        started,
    output wire        read_frame,
    output wire        read_number,
    output wire [8:0]  read_addr,
    output wire        fill_zero,
    output wire [15:0] ro_data,
    output wire        ro_valid,
    output wire        ro_first,
    output wire        reply_busy,
    output wire        marked
);
    wire        buffer_write;
    wire [10:0] frame_count;
    wire        frame_pending;
    wire        number_pending;
    wire        frame_capture;
    wire [95:0] read_data;
    wire [11:0] read_crossing;

    frame_buffer u_buffer (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .frame_start(frame_start), .lock_start(lock_start),
        .write(buffer_write), .head_crossing(head_crossing),
        .head_hits(head_hits), .pulses(pulses), .read_frame(read_frame), .read_number(read_number),
        .read_addr(read_addr), .fill_zero(fill_zero), .frame_count(frame_count), .frame_pending(frame_pending),
        .number_pending(number_pending), .frame_capture(frame_capture), .read_data(read_data),
        .read_crossing(read_crossing)
    );

    readout_builder{suffix} u_readout (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .head_first(head_first), .head_before(head_before),
        .head_frames(head_frames), .head_missing(head_missing), .fill(fill), .events(events),
        .dropped_flag(dropped_flag), .frame_count(frame_count), .buffer_write(buffer_write),
        .frame_pending(frame_pending), .number_pending(number_pending), .frame_capture(frame_capture),
        .read_data(read_data), .read_crossing(read_crossing), .reply_valid(reply_valid),
        .reply_addr(reply_addr), .reply_data(reply_data), .pop(pop), .held(held), .started(started),
        .read_frame(read_frame), .read_number(read_number), .read_addr(read_addr), .fill_zero(fill_zero),
        .ro_data(ro_data), .ro_valid(ro_valid), .ro_first(ro_first), .reply_busy(reply_busy), .marked(marked)
    );
endmodule
"""

# timing of the inputs
# One clock, with no gated clock left in the proof: a step is a cycle. The
# reset is asserted in the first cycle, so the first edge falls in it.
ONE_CYCLE = """
    reg started = 1'b0;

    always @(posedge clk_core)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!@RESET);
"""

# One clock that toggles in every step, from low with the reset asserted.
# The inputs change only with its rising edge, as the registers that drive
# them do, so the reset spans at least that edge.
ONE_CLOCK = """
    reg started = 1'b0;
    reg clk_last = 1'b0;
    reg [@WIDTH-1:0] inputs_last = @WIDTH'd0;
    wire [@WIDTH-1:0] inputs = {@INPUTS};
    wire rise = @CLOCK & !clk_last;

    always @($global_clock) begin
        started <= 1'b1;
        clk_last <= @CLOCK;
        inputs_last <= inputs;
    end

    always @(*) begin
        if (!started)
            assume (!@RESET & !@CLOCK);
        else begin
            assume (@CLOCK != clk_last);
            if (!@CLOCK)
                assume (inputs == inputs_last);
        end
    end
"""


def mutant_name(name):
    return name + "_mutant"


# The proofs. unit: the module whose outputs are compared; module: the one
# that is mutated; change: what the mutant does; cut: instances replaced by
# free shared outputs; conditions: when a register or a cut instance's pin
# (by its name in the original) must be equal, where not always.
PROOFS = {}

# frame path: every submodule is cut out, so that only the tag line and the
# list flags remain. They reach the rest only through the cut pins.
FRAME_PATH = dict(
    unit="tpg_frame_path", module="tpg_frame_path", clocking=ONE_CYCLE, reset="rst_n",
    files=["tpg_frame_path.v"],
    boxes=["frame_input_stage.v", "frame_command_align.v", "frame_sorter.v", "frame_formatter.v",
           "accept_queue.v", "frame_buffer.v", "readout_builder.v"],
    cut=["frame_input_stage", "frame_command_align", "frame_sorter", "frame_formatter", "accept_queue",
         "frame_buffer", "readout_builder"],
    fixed={"scan_en": "1'b0"}, assumptions="", depth=4,
)
PROOFS["frame_path_tag_stage1"] = dict(
    FRAME_PATH, change=("no_reset", "tag[1]"),
    conditions={"tag[1]": "reset_done"})
# caught: stage 1 resets to a crossing start
PROOFS["frame_path_tag_stage1_reset_value"] = dict(
    FRAME_PATH, change=("reset_value", "tag[1]", "5'b01000"),
    conditions={"tag[1]": "reset_done"})

# partition: the two lanes are cut out. A lane's registers load its
# configuration inputs only in a cycle with its cfg_write and its reset
# released, its cfg_rdata is read only while cfg_read_q is set, and its
# found and energy leave from registers, so those inputs are compared only
# then. The top's bus registers share the core reset, so cfg_write and
# cfg_read are low while rst_core_n is.
# test_mode at 1 hands every partition register rst_core_n through the
# bypass, the reset that the partition's copy gives in functional mode
# (the reset region proof shows the two equal), so the port stays the
# domain reset here.
LANE_CONFIG = "rst_core_n & ((@o(cfg_write_q) & (@o(cfg_addr_q[7]) == {lane})) | @o(cfg_read_q))"
PARTITION = dict(
    unit="tpg_partition", module="tpg_partition", clocking=ONE_CYCLE, reset="rst_core_n",
    files=["tpg_partition.v", "reset_stage.v"], boxes=["tpg_lane.v"], cut=["tpg_lane"],
    fixed={"scan_en": "1'b0", "test_mode": "1'b1"},
    assumptions="""
    always @(*)
        if (!rst_core_n)
            assume (!cfg_write & !cfg_read);
""",
    pins={f"g_lane[{lane}].u_lane.{pin}": LANE_CONFIG.format(lane=lane)
          for lane in (0, 1) for pin in ("cfg_addr", "cfg_wdata")}
    | {f"g_lane[{lane}].u_lane.{pin}": "rst_core_n"
       for lane in (0, 1) for pin in ("cfg_write", "cfg_write_next", "sample", "phase")},
    depth=4,
)
PROOFS["partition_cfg_addr_q"] = dict(
    PARTITION, change=("no_reset", "cfg_addr_q"), conditions={"cfg_addr_q": "started & rst_core_n & rst_core_n_last"})
PROOFS["partition_cfg_write_q"] = dict(
    PARTITION, change=("no_reset", "cfg_write_q"), conditions={"cfg_write_q": "reset_done"})
# caught: bit 7 of the address stuck at 1, so every access goes to lane 1
PROOFS["partition_cfg_addr_q_bit7_stuck"] = dict(
    PARTITION, change=("stuck", "cfg_addr_q", 7, 1), conditions={"cfg_addr_q": "started & rst_core_n & rst_core_n_last"})

# register map, with its clock gates
REG_MAP = dict(
    unit="reg_map", module="reg_map", clocking=ONE_CLOCK, reset="rst_n", clock="clk_core",
    files=["reg_map.v", "event_counter.v", "clock_gate.v"], boxes=[], cut=[], gate_cell=True,
    fixed={"scan_en": "1'b0"}, assumptions="", depth=6,
)
PROOFS["reg_map_refuse_q"] = dict(
    REG_MAP, change=("no_reset", "refuse_q"), conditions={"refuse_q": "reset_done"})
# caught: refuse_q stuck at 1, so REFUSED counts every cycle
PROOFS["reg_map_refuse_q_stuck"] = dict(
    REG_MAP, change=("stuck", "refuse_q", 0, 1), conditions={"refuse_q": "reset_done"}, depth=12)

# command FIFO, two clocks
# Both FIFO resets fall together, as both_n clears both synchronizers, and
# each rises only with its own clock. The specified overlap of the two port
# resets is 8 clk_dl cycles, so clk_dl rises at least once inside a FIFO
# reset before either side leaves it. The clocks are otherwise free, and
# each side's inputs change only with its own rising edge.
FIFO_TIMING = """
    reg started = 1'b0;
    reg [1:0] clocks_last = 2'b00;
    reg [1:0] resets_last = 2'b00;
    reg [30:0] write_inputs_last = 31'd0;
    reg read_inputs_last = 1'b0;
    reg dl_edge_in_reset = 1'b0;
    wire dl_rise = clk_dl & !clocks_last[1];
    wire core_rise = clk_core & !clocks_last[0];
    wire reset_fall = (resets_last[1] & !wr_rst_n) | (resets_last[0] & !rd_rst_n);
    wire [30:0] write_inputs = {wr_run, wr_valid, wr_data};

    always @($global_clock) begin
        started <= 1'b1;
        clocks_last <= {clk_dl, clk_core};
        resets_last <= {wr_rst_n, rd_rst_n};
        write_inputs_last <= write_inputs;
        read_inputs_last <= rd_run;
        if (reset_fall)
            dl_edge_in_reset <= 1'b0;
        else if (dl_rise & !resets_last[1])
            dl_edge_in_reset <= 1'b1;
    end

    // a clk_dl edge inside the current FIFO reset has loaded active from
    // the cleared ready synchronizer
    wire active_flushed = (dl_edge_in_reset | (dl_rise & !resets_last[1])) & !reset_fall;

    always @(*) begin
        if (!started)
            assume (!wr_rst_n & !rd_rst_n & !clk_dl & !clk_core);
        else begin
            if (reset_fall)
                assume (!wr_rst_n & !rd_rst_n);
            if (!resets_last[1] & wr_rst_n)
                assume (dl_rise & dl_edge_in_reset);
            if (!resets_last[0] & rd_rst_n)
                assume (core_rise & dl_edge_in_reset);
            if (!dl_rise)
                assume (write_inputs == write_inputs_last);
            if (!core_rise)
                assume (rd_run == read_inputs_last);

            // what the assumptions above keep, for the induction
            assert (!wr_rst_n | dl_edge_in_reset);
            assert (!rd_rst_n | dl_edge_in_reset);
        end
    end
"""
FIFO = dict(
    unit="cmd_fifo", module="cmd_fifo", clocking=FIFO_TIMING, reset=None,
    files=["cmd_fifo.v", "sync2.v", "clock_gate.v"], boxes=[], cut=[], gate_cell=True,
    fixed={"scan_en": "1'b0"}, assumptions="", depth=10,
)
PROOFS["fifo_active"] = dict(
    FIFO, change=("no_reset", "active"), conditions={"active": "active_flushed"})
# caught: active stuck at 1, so the read side never sees the write side closed
PROOFS["fifo_active_stuck"] = dict(
    FIFO, change=("stuck", "active", 0, 1), conditions={"active": "active_flushed"},
    depth=40)

# readout builder in its loop with the buffer
# The accept queue's windows hold 1 to 15 frames, with no more missing than
# there are frames. Frame starts come at crossing starts, at most once in
# three cycles while the marks come where expected. The buffer stores the
# frame of a crossing of three cycles only, so its writes, as the readout
# sees them, are never closer than that.
READOUT_ASSUMPTIONS = """
    reg [1:0] starts_last = 2'b00;
    reg [1:0] writes_last = 2'b00;
    wire buffer_write = frame_start & (@o(u_buffer.start_age) == 2'd3);

    always @($global_clock)
        if (rise) begin
            starts_last <= {starts_last[0], frame_start | lock_start};
            writes_last <= {writes_last[0], buffer_write};
        end

    always @(*) begin
        assume (head_frames != 4'd0);
        assume (head_missing <= head_frames);
        if (started & rise)
            assume (!(frame_start | lock_start) | (starts_last == 2'b00));
    end
"""

# The original's fetch and send sides, for the induction. Frames of the
# window not yet taken are counted in the fetch count, the buffer's read
# pipeline and the read data register. During a packet the send side takes
# a frame every six cycles. The fetch side reads the next one at that take,
# or a cycle later behind a buffer write, and it is in the register three
# cycles after the read, so each frame word step has a frame at least that
# far along. A buffer write leaves the next two cycles free of writes.
READOUT_INVARIANT = """
    wire [4:0] in_hand = @o(u_readout.fetch_left) + @o(u_buffer.frame_1) + @o(u_buffer.frame_2)
                       + @o(u_readout.frame_full);
    wire in_flight = @o(u_buffer.frame_1) | @o(u_buffer.frame_2);

    always @(*)
        if (started & rise) begin
            assert (!(@o(u_buffer.frame_1) & @o(u_buffer.frame_2)));
            assert (!rst_n | !writes_last[0] | (@o(u_buffer.start_age) == 2'd1));
            assert (!rst_n | !writes_last[1] | (@o(u_buffer.start_age) != 2'd3));
            assert (!@o(u_readout.last_frame) | (@o(u_readout.send_left) == 4'd0));
            assert (@o(u_readout.frame_word) <= 3'd5);
            assert (@o(u_readout.event_mode) | (@o(u_readout.frame_word) == 3'd0));
            if (!@o(u_readout.fetch_started)) begin
                if (@o(u_readout.fetch_active))
                    assert (in_hand == {1'b0, @o(u_readout.header_frames)});
                assert (!@o(u_readout.event_mode) | (@o(u_readout.last_frame) & (@o(u_readout.header_step) == 2'd3)
                                                  & (@o(u_readout.frame_word) != 3'd0)));
            end else begin
                assert (@o(u_readout.fetch_active));
                assert (!@o(u_readout.number_wanted) & !@o(u_buffer.number_1) & !@o(u_buffer.number_2));
                assert (in_hand == {1'b0, @o(u_readout.send_left)});
                if (!@o(u_readout.event_mode))
                    assert (@o(u_readout.send_left) == 4'd0);
                else if (@o(u_readout.header_step) != 2'd3)
                    assert (@o(u_readout.frame_full) & (@o(u_readout.header_step) != 2'd0)
                            & (@o(u_readout.frame_word) == 3'd0));
                else if (@o(u_readout.send_left) != 4'd0)
                    case (@o(u_readout.frame_word))
                        3'd1: assert (@o(u_readout.frame_full) | in_flight | writes_last[0]);
                        3'd2: assert (@o(u_readout.frame_full) | in_flight);
                        3'd3: assert (@o(u_readout.frame_full) | @o(u_buffer.frame_2));
                        default: assert (@o(u_readout.frame_full));
                    endcase
            end
        end
"""
READOUT = dict(
    unit="readout_loop", module="readout_builder", clocking=ONE_CLOCK, reset="rst_n", clock="clk",
    files=["readout_builder.v", "frame_buffer.v", "clock_gate.v"], boxes=["frame_ram_32.v", "frame_ram_64.v"],
    cut=["frame_ram_32", "frame_ram_64"], gate_cell=True, wrapper=READOUT_LOOP,
    fixed={"scan_en": "1'b0"}, assumptions=READOUT_ASSUMPTIONS, invariant=READOUT_INVARIANT, depth=8,
)
PROOFS["readout_pop_term"] = dict(
    READOUT, change=("edit", "((fetch_left == 4'd0) & ~frame_pending & fetch_started", "(1'b1 & fetch_started"),
    conditions={})
# The same with frame and lock starts in any cycles, as a phase count that
# marks in consecutive cycles restart gives them
PROOFS["readout_pop_term_any_writes"] = dict(
    PROOFS["readout_pop_term"],
    assumptions=READOUT_ASSUMPTIONS.replace("assume (!(frame_start | lock_start) | (starts_last == 2'b00))",
                                            "assume (1'b1)"))
# fails: the buffer without its gate, so that writes can come in consecutive
# cycles and the invariant's deadlines no longer hold
PROOFS["readout_pop_term_ungated"] = dict(
    PROOFS["readout_pop_term_any_writes"],
    source_edits=[("frame_buffer.v", "assign write = frame_start & (start_age == 2'd3);",
                   "assign write = frame_start;")])
# caught: the send side's term stuck at 1, so a window is taken mid-packet
PROOFS["readout_pop_send_term"] = dict(
    READOUT, change=("edit", "& (~event_mode | last_frame)));", "& 1'b1));"), conditions={}, depth=30)


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


PAIR_SCRIPT = r"""import json
from pyosys import libyosys as ys

UNIT = {unit!r}
MODULE = {module!r}
CHANGE = {change!r}
CUT = {cut!r}

design = ys.Design()
for command in {commands!r}:
    ys.run_pass(command, design)

# pair of the unit and its mutant
unit = design.module(ys.IdString("\\" + UNIT))
inputs, outputs = [], []
for wire in unit.wires_.values():
    if wire.port_input:
        inputs.append((wire.name.str()[1:], wire.width))
    elif wire.port_output:
        outputs.append((wire.name.str()[1:], wire.width))
lines = ["module pair ("]
ports = [f"    input wire [{{width - 1}}:0] {{name}}" for name, width in inputs]
ports += [f"    output wire [{{width - 1}}:0] {{name}}_{{copy}}" for name, width in outputs for copy in ("original", "mutant")]
lines.append(",\n".join(ports))
lines.append(");")
for copy, module in (("original", UNIT), ("mutant", UNIT + "_mutant")):
    connections = [f".{{name}}({{name}})" for name, _ in inputs] + [f".{{name}}({{name}}_{{copy}})" for name, _ in outputs]
    lines.append(f"    {{module}} u_{{copy}} ({{', '.join(connections)}});")
lines.append("endmodule")
open("pair.v", "w").write("\n".join(lines) + "\n")
ys.run_pass("read_verilog -formal pair.v", design)
ys.run_pass("hierarchy -top pair", design)
ys.run_pass("proc", design)
ys.run_pass("opt_clean", design)

# the mutation of a register, on the flop that Yosys makes of it
mutated = design.module(ys.IdString("\\" + MODULE + "_mutant"))
if CHANGE[0] != "edit":
    target = mutated.wire(ys.IdString("\\" + CHANGE[1]))
    flops = [cell for cell in mutated.cells_.values()
             if cell.type.str() == "$adff" and target is not None
             and cell.getPort(ys.IdString("\\Q")) == ys.SigSpec(target)]
    if len(flops) != 1:
        raise SystemExit(f"no single flop with a reset drives {{CHANGE[1]}}")
    flop = flops[0]
    width = target.width
    if CHANGE[0] == "no_reset":
        polarity = flop.getParam(ys.IdString("\\ARST_POLARITY")).as_bool()
        flop.setPort(ys.IdString("\\ARST"), ys.SigSpec(ys.Const(0 if polarity else 1, 1)))
    elif CHANGE[0] == "reset_value":
        value = int(CHANGE[2].split("'b")[1], 2)
        flop.setParam(ys.IdString("\\ARST_VALUE"), ys.Const(value, width))
    elif CHANGE[0] == "stuck":
        bit, value = CHANGE[2], CHANGE[3]
        data = flop.getPort(ys.IdString("\\D"))
        data.replace(bit, ys.SigSpec(ys.Const(value, 1)))
        flop.setPort(ys.IdString("\\D"), data)
        reset = flop.getParam(ys.IdString("\\ARST_VALUE")).as_int() & ~(1 << bit) | (value << bit)
        flop.setParam(ys.IdString("\\ARST_VALUE"), ys.Const(reset, width))
    print(f"mutated {{flop.name.str()}} of {{CHANGE[1]}}: {{CHANGE[0]}}")

ys.run_pass("flatten", design)
for box in CUT:
    ys.run_pass(f"expose -evert t:{{box}}", design)

# every register of both copies becomes a port of the pair
pair = design.top_module()
registers = set()
unreset = set()
for cell in pair.cells_.values():
    kind = cell.type.str()
    if kind.startswith("$") and ("dff" in kind or kind in ("$aldff", "$sdff")):
        for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
            name = bit.wire.name.str() if bit.is_wire() else ""
            if name.startswith("\\u_original."):
                registers.add(name[len("\\u_original."):])
                if kind in ("$dff", "$dffe"):
                    unreset.add(name[len("\\u_original."):])
exposed = []
for name in sorted(registers):
    twin = pair.wire(ys.IdString("\\u_mutant." + name))
    if twin is None:
        print(f"register {{name}} is not in the mutant, and is not compared")
        continue
    for copy in ("original", "mutant"):
        wire = pair.wire(ys.IdString(f"\\u_{{copy}}.{{name}}"))
        wire.port_output = True
    exposed.append((name, twin.width))
pair.fixup_ports()
ports = []
for wire in pair.wires_.values():
    if wire.port_input or wire.port_output:
        ports.append(dict(name=wire.name.str()[1:], width=wire.width, input=bool(wire.port_input)))
json.dump(dict(ports=ports, registers=exposed, unreset=sorted(unreset), inputs=inputs, outputs=outputs), open("pair.json", "w"), indent=1)
ys.run_pass("write_rtlil pair.il", design)
"""

SBY = """[options]
mode {mode}
depth {depth}
{multiclock}timeout {timeout}

[engines]
smtbmc {solver}

[script]
read_rtlil pair.il
read_verilog -formal -sv miter.sv
hierarchy -top miter
prep -top miter

[files]
pair.il
miter.sv
"""


def reference(text, registers):
    # @o(name) is the original's register, @o(name[bit]) one of its bits
    def original(match):
        name, bit = match.group(1), match.group(2)
        return f"original_in_{sanitize(name)}" + (bit or "")
    return re.sub(r"@o\(([A-Za-z_][A-Za-z0-9_.\[\]]*?)(\[\d+\])?\)", original, text)


def miter(proof, layout, outputs_only=False):
    ports = layout["ports"]
    registers = dict((name, width) for name, width in layout["registers"])
    shared = [(p["name"], p["width"]) for p in ports if p["input"] and "." not in p["name"]]
    free = sorted({(p["name"].split(".", 1)[1], p["width"]) for p in ports if p["input"] and "." in p["name"]})
    lines = ["module miter ("]
    free_inputs = [(name, width) for name, width in shared if name not in proof["fixed"]]
    free_inputs += [(sanitize(name), width) for name, width in free]
    lines.append(",\n".join(f"    input wire [{width - 1}:0] {name}" for name, width in free_inputs))
    lines.append(");")
    for name, value in proof["fixed"].items():
        lines.append(f"    wire {name} = {value};")
    connections = [f".{name}({name})" for name, _ in shared]
    compares = []
    for port in ports:
        name = port["name"]
        if port["input"]:
            if "." in name:
                connections.append(f".\\{name} ({sanitize(name.split('.', 1)[1])})")
            continue
        copy = "original" if name.startswith("u_original.") or name.endswith("_original") else "mutant"
        local = "in_" + sanitize(name.split(".", 1)[1]) if "." in name else name[: -len(copy) - 1]
        lines.append(f"    wire [{port['width'] - 1}:0] {copy}_{local};")
        connections.append(f".\\{name} ({copy}_{local})")
        if copy == "original":
            inner = name.split(".", 1)[1] if "." in name else None
            if inner in registers:
                if outputs_only:
                    continue
                when = proof["conditions"].get(inner, "started")
            elif inner is not None:
                when = proof.get("pins", {}).get(inner, "1")
            else:
                when = "1"
            compares.append((local, when))
    lines.append("    pair u_pair (\n        " + ",\n        ".join(connections) + "\n    );")

    clocking = proof["clocking"]
    if proof["reset"]:
        clocking = clocking.replace("@RESET", proof["reset"])
    if "@INPUTS" in clocking:
        timed = [name for name, _ in free_inputs if name != proof["clock"]]
        width = sum(width for name, width in free_inputs if name != proof["clock"])
        clocking = clocking.replace("@INPUTS", ", ".join(timed)).replace("@WIDTH", str(width))
        clocking = clocking.replace("@CLOCK", proof["clock"])
    lines.append(clocking)
    if proof["reset"]:
        # reset_done: a clock edge has been taken with the reset asserted,
        # and the reset has not been asserted again since
        edge = "posedge clk_core" if proof["clocking"] is ONE_CYCLE else "$global_clock"
        rise = "1'b1" if proof["clocking"] is ONE_CYCLE else "rise"
        reset = proof["reset"]
        lines.append(f"""    reg reset_edge = 1'b0;
    reg {reset}_last = 1'b0;
    wire reset_done = started & (reset_edge | ({rise} & !{reset}_last)) & !({reset}_last & !{reset});

    always @({edge}) begin
        {reset}_last <= {reset};
        reset_edge <= reset_done;
    end
""")
    lines.append(reference(proof["assumptions"], registers))
    if not outputs_only:
        lines.append(reference(proof.get("invariant", ""), registers))

    # registers without a reset start equal
    lines.append("    always @(*) begin\n        if (!started) begin")
    for name in proof.get("unreset", []):
        lines.append(f"            assume (original_in_{sanitize(name)} == mutant_in_{sanitize(name)});")
    lines.append("        end")
    for local, when in compares:
        condition = reference(when, registers)
        lines.append(f"        assert (!({condition}) | (original_{local} == mutant_{local}));")
    lines.append("    end\nendmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(PROOFS))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--depth", type=int)
    # The installed Yices can pass a false property on a 64-bit sum, so the
    # proofs run on Z3.
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=900)
    # A bounded check of the outputs alone, with no invariant, for a mutant
    # that must show a trace at the outputs
    parser.add_argument("--outputs-only", action="store_true")
    args = parser.parse_args()
    proof = PROOFS[args.mutant]
    depth = args.depth or proof["depth"]
    name = f"reset mutant proof {args.mutant}"
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    # sources, the mutated module under its own name
    for file in proof["files"] + proof["boxes"]:
        shutil.copy(Path("rtl", file), args.out / file)
    for file, old, new in proof.get("source_edits", []):
        text = (args.out / file).read_text()
        if text.count(old) != 1:
            print(f"FAIL {name}: the text to change in {file} is not found once")
            return 1
        (args.out / file).write_text(text.replace(old, new))
    module = proof["module"]
    source = Path("rtl", proof["files"][0]).read_text()
    header = f"module {module} "
    if source.count(header) != 1:
        print(f"FAIL {name}: 'module {module}' is not found once")
        return 1
    source = source.replace(header, f"module {mutant_name(module)} ")
    if proof["change"][0] == "edit":
        old, new = proof["change"][1:]
        if source.count(old) != 1:
            print(f"FAIL {name}: the text to mutate is not found once")
            return 1
        source = source.replace(old, new)
    (args.out / "mutant.v").write_text(source)
    files = list(proof["files"]) + ["mutant.v"]
    if "wrapper" in proof:
        (args.out / "wrapper.v").write_text(proof["wrapper"].format(suffix="") + proof["wrapper"].format(suffix="_mutant"))
        files.append("wrapper.v")
    elif proof["unit"] != module:
        print(f"FAIL {name}: the unit differs from the mutated module and has no wrapper")
        return 1
    if proof.get("gate_cell"):
        (args.out / "gate_cell.v").write_text(GATE_CELL)
        files.append("gate_cell.v")
    commands = [f"read_verilog -formal {' '.join(files)}"]
    if proof["boxes"]:
        commands.append(f"read_verilog -lib {' '.join(proof['boxes'])}")
    (args.out / "pair.py").write_text(PAIR_SCRIPT.format(unit=proof["unit"], module=module, change=proof["change"],
                                                         cut=proof["cut"], commands=commands))
    pair = subprocess.run(["yosys", "-q", "-y", "pair.py"], cwd=args.out, capture_output=True, text=True)
    (args.out / "pair.log").write_text(pair.stdout + pair.stderr)
    if pair.returncode != 0 or not (args.out / "pair.json").exists():
        print(f"FAIL {name}: the pair was not built, see {args.out}/pair.log")
        return 1
    if proof["change"][0] != "edit" and f"of {proof['change'][1]}: {proof['change'][0]}" not in pair.stdout:
        print(f"FAIL {name}: the register was not mutated, see {args.out}/pair.log")
        return 1
    layout = json.loads((args.out / "pair.json").read_text())
    proof = dict(proof, unreset=layout["unreset"])
    (args.out / "miter.sv").write_text(miter(proof, layout, args.outputs_only))
    multiclock = "multiclock on\n" if proof["clocking"] is not ONE_CYCLE else ""
    (args.out / "proof.sby").write_text(SBY.format(mode="bmc" if args.outputs_only else "prove", depth=depth, multiclock=multiclock, solver=args.solver,
                                                   timeout=args.timeout))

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

    # only a finished proof passes
    if result.returncode == 0 and status[:1] == ["PASS"]:
        method = f"bounded to {depth} steps" if args.outputs_only else f"k-induction depth {depth}"
        print(f"PASS {name}: outputs equal, {method}, smtbmc {args.solver}, {seconds:.0f} s")
        return 0
    verdict = status[0] if status else "no status"
    print(f"FAIL {name}: {verdict} after {seconds:.0f} s with smtbmc {args.solver}, see {args.out}/sby.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
