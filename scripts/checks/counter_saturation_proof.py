#!/usr/bin/env python3
"""Prove that the register map's event counters stop at 16'hFFFF, by k-induction from reset.

For DROPPED, MARKED, REFUSED and COLLISIONS, reg_map is checked against the
interface's rule at every clock edge: a counter at 16'hFFFF stays there
unless a CLEAR applies at that edge or the reset is asserted, a CLEAR leaves
1 if the counter's event comes in its cycle and 0 otherwise, and below
16'hFFFF the counter adds its event. A CLEAR applies at the second edge
after it arrives, and the check takes it from the arrival register's
inputs, not from the map's own decode. The event of REFUSED is the map's
refusal flag, since it follows a refused access by two cycles.

The counters reach 16'hFFFF only after 65,535 events, so no search from
reset gets there. The proof is therefore an induction: the step starts from
any state, also one with a counter at 16'hFFFF. An induction that fails
gives UNKNOWN and a trace from a state that the asserts allow. For a counter
that wraps, that state is the counter at 16'hFFFF with its event and no
CLEAR, which is reached from reset by 65,535 events, because below 16'hFFFF
the counter adds each event.

Assumptions and abstractions:
- scan_en is low. The clock toggles in every step, from low with the reset
  asserted in the first step, and every input (the reset too, which may
  assert again later) changes only with its rising edge. All other inputs
  are free.
- Clock gates are the kit cell's function, a latch open while the clock is
  low and an AND.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FILES = ["clock_gate.v", "event_counter.v", "reg_map.v"]

# a copy whose counter wraps brings its own counter module
WRAP_FILE = "event_counter_wrap.v"

# counter wire in reg_map, and its event
COUNTERS = {
    "DROPPED": ("dropped", "evt_dropped"),
    "MARKED": ("marked", "evt_marked"),
    "REFUSED": ("refused", "refuse_q"),
    "COLLISIONS": ("collisions", "evt_collision"),
}

ASSUMPTIONS = ("scan_en low, reset in the first step, inputs change at the rising edge and are otherwise free; "
               "clock gates as the kit cell")

# The kit's clock gate: a latch open while CLK is low, and an AND.
GATE_CELL = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable_latched;
    always @(*)
        if (!CLK)
            enable_latched = GATE | SCE;
    assign GCLK = CLK & enable_latched;
endmodule
"""

MAP_SCRIPT = """read_verilog -formal {files} gate_cell.v
hierarchy -top reg_map
proc
flatten
expose w:refuse_q {counters}
write_rtlil map.il
"""

CHECK_HEAD = """module counter_saturation (
    input wire        clk,
    input wire        rst_n,
    input wire        cfg_valid,
    input wire        cfg_write,
    input wire [10:0] cfg_addr,
    input wire [15:0] cfg_data,
    input wire        reply_busy,
    input wire        locked,
    input wire [1:0]  last_phase,
    input wire [11:0] crossing,
    input wire [15:0] events,
    input wire        evt_dropped,
    input wire        evt_marked,
    input wire        evt_mark_error,
    input wire        evt_collision,
    input wire        frame_sent,
    input wire [23:0] frame_hits,
    input wire [63:0] part_rdata,
    input wire [3:0]  part_rvalid
);
    wire        refuse_q;
    wire [8:0]  trig_latency;
    wire [2:0]  win_before;
    wire [2:0]  win_after;
    wire [1:0]  cmd_offset;
    wire        reply_valid;
    wire [10:0] reply_addr;
    wire [15:0] reply_data;
    wire [31:0] part_addr;
    wire [63:0] part_wdata;
    wire [3:0]  part_write;
    wire [3:0]  part_read;
"""

CHECK_MAP = """
    reg_map u_map (
        .clk_core(clk), .rst_n(rst_n), .scan_en(1'b0), .cfg_valid(cfg_valid), .cfg_write(cfg_write),
        .cfg_addr(cfg_addr), .cfg_data(cfg_data), .reply_busy(reply_busy), .locked(locked),
        .last_phase(last_phase), .crossing(crossing), .events(events), .evt_dropped(evt_dropped),
        .evt_marked(evt_marked), .evt_mark_error(evt_mark_error), .evt_collision(evt_collision),
        .frame_sent(frame_sent), .frame_hits(frame_hits), .trig_latency(trig_latency), .win_before(win_before),
        .win_after(win_after), .cmd_offset(cmd_offset), .reply_valid(reply_valid), .reply_addr(reply_addr),
        .reply_data(reply_data), .part_addr(part_addr), .part_wdata(part_wdata), .part_write(part_write),
        .part_read(part_read), .part_rdata(part_rdata), .part_rvalid(part_rvalid),
        .refuse_q(refuse_q),
@PORTS@
    );

    // clock, reset and input changes
    reg         started = 1'b0;
    reg         clk_last = 1'b0;
    reg [158:0] inputs_last = 159'd0;
    wire [158:0] inputs = {rst_n, cfg_valid, cfg_write, cfg_addr, cfg_data, reply_busy, locked, last_phase,
                           crossing, events, evt_dropped, evt_marked, evt_mark_error, evt_collision, frame_sent,
                           frame_hits, part_rdata, part_rvalid};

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

    // A CLEAR in the arrival register is staged at one edge and applies at the next. The checks
    // start once the reset has been released before both of these edges.
    reg [1:0] edges = 2'd0;
    reg       running;
    reg       ran;
    reg       clear_staged;
    reg       clear_applied;

    always @(posedge clk) begin
        edges <= edges + {1'b0, edges != 2'd2};
        running <= rst_n;
        ran <= running;
        clear_staged <= cfg_valid & cfg_write & (cfg_addr == 11'h00C);
        clear_applied <= clear_staged;
    end

    wire checked = started & (edges == 2'd2) & ran & running & rst_n;
"""

CHECK_COUNTER = """
    // @NAME@
    reg [15:0] @WIRE@_before;
    reg        @WIRE@_event;

    always @(posedge clk) begin
        @WIRE@_before <= @WIRE@;
        @WIRE@_event <= @EVENT@;
    end

    always @(*) begin
        if (checked) begin
            assert (clear_applied | (@WIRE@_before != 16'hFFFF) | (@WIRE@ == 16'hFFFF));
            assert (!clear_applied | (@WIRE@ == {15'd0, @WIRE@_event}));
            assert (clear_applied | (@WIRE@_before == 16'hFFFF) | (@WIRE@ == @WIRE@_before + {15'd0, @WIRE@_event}));
        end
    end
"""

SBY = """[options]
mode prove
depth {depth}
multiclock on
timeout {timeout}

[engines]
smtbmc {solver}

[script]
read_rtlil map.il
read_verilog -formal -sv counter_saturation.sv
hierarchy -top counter_saturation
prep -top counter_saturation

[files]
map.il
counter_saturation.sv
"""


def sources(rtl, out):
    names = FILES + ([WRAP_FILE] if (rtl / WRAP_FILE).is_file() else [])
    for name in names:
        source = rtl / name
        if not source.is_file():
            return None, f"{source} is missing"
        shutil.copy(source, out / name)
    text = (out / "reg_map.v").read_text()
    for name, (wire, event) in COUNTERS.items():
        if not re.search(rf"^event_counter(_wrap)? u_{wire} \(\n(.*\n){{3}}    \.pulse \({event}\),\n    \.count \({wire}\)",
                         text, re.M):
            return None, f"reg_map in {rtl} has no counter u_{wire} that counts {event} into {wire}"
    return names, None


def write_check(out):
    ports = ",\n".join(f"        .{wire}({wire})" for wire, _ in COUNTERS.values())
    wires = "".join(f"    wire [15:0] {wire};\n" for wire, _ in COUNTERS.values())
    body = CHECK_MAP.replace("@PORTS@", ports)
    for name, (wire, event) in COUNTERS.items():
        body += CHECK_COUNTER.replace("@NAME@", name).replace("@WIRE@", wire).replace("@EVENT@", event)
    (out / "counter_saturation.sv").write_text(CHECK_HEAD + wires + body + "endmodule\n")


def failure(out, log):
    # the first failed assert, by its text in the check, and its step
    found = re.search(r"Assert failed in counter_saturation: counter_saturation\.sv:(\d+)", log)
    if found is None:
        return ""
    line = (out / "counter_saturation.sv").read_text().splitlines()[int(found.group(1)) - 1].strip()
    induction = "Temporal induction failed!" in log
    steps = re.findall(r"Checking assertions in step (\d+)", log.split("BMC failed!")[0])
    where = "in the induction step" if induction else f"in step {steps[-1]} from reset" if steps else "from reset"
    trace = "trace_induct.vcd" if induction else "trace.vcd"
    return f", assert failed {where}: {line[:110]}, trace {out}/proof/engine_0/{trace}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--depth", type=int, default=6)
    # The installed Yices can pass a false property on a wide sum, so the
    # proofs run on Z3.
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--wraps", choices=[name.lower() for name in COUNTERS],
                        help="the copy in --rtl has this counter wrapping, and the proof must fail on it")
    args = parser.parse_args()
    name = f"counter saturation proof{' on wrapping ' + args.wraps.upper() if args.wraps else ''}"
    expected = " (expected to fail)" if args.wraps else ""
    method = f"k-induction depth {args.depth}"

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    names, problem = sources(args.rtl, args.out)
    if problem:
        print(f"FAIL {name}{expected}: ERROR, {problem}")
        return 1
    (args.out / "gate_cell.v").write_text(GATE_CELL)
    write_check(args.out)
    counters = " ".join(f"w:{wire}" for wire, _ in COUNTERS.values())
    (args.out / "map.ys").write_text(MAP_SCRIPT.format(files=" ".join(names), counters=counters))
    (args.out / "proof.sby").write_text(SBY.format(depth=args.depth, solver=args.solver, timeout=args.timeout))
    try:
        result = subprocess.run(["yosys", "-q", "-s", "map.ys"], cwd=args.out, capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL {name}{expected}: ERROR, synthesis did not start ({error})")
        return 1
    (args.out / "map.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (args.out / "map.il").exists():
        print(f"FAIL {name}{expected}: ERROR, the register map was not read, see {args.out}/map.log")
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
    counters = ", ".join(COUNTERS)
    if result.returncode == 0 and verdict == "PASS":
        print(f"PASS {name}{expected}: {counters} stay at 16'hFFFF unless a CLEAR applies or the reset is asserted, "
              f"a CLEAR leaves the event of its cycle, and below 16'hFFFF each event adds one; {method}, "
              f"smtbmc {args.solver}, {seconds:.0f} s, register map from {args.rtl}; assumed: {ASSUMPTIONS}")
        return 0
    print(f"FAIL {name}{expected}: {verdict} after {seconds:.0f} s, {method}, smtbmc {args.solver}"
          f"{failure(args.out, result.stdout)}; see {args.out}/sby.log; assumed: {ASSUMPTIONS}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
