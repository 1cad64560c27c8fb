#!/usr/bin/env python3
"""Four-state run of the RTL top: no output may be unknown once reset has acted."""

import argparse
import json
import random
import shlex
import subprocess
import sys
from pathlib import Path

CORE_CYCLES = 900
RESET_CYCLES = 20
LANE_RUN = [(block << 8) | lane_base for block in range(1, 5) for lane_base in (0x00, 0x80)]


def packet(address, data=None):
    first = 0xC0 | ((0x20 if data is not None else 0) | (address >> 6) & 0x1F)
    second = 0x80 | (address & 0x3F)
    if data is None:
        return [first, second]
    return [first, second, 0x80 | (data >> 10) & 0x3F, 0x80 | (data >> 4) & 0x3F, 0x80 | (data & 0xF) << 2]


def downlink_bytes():
    # wait for the input stage to lock, start every lane, then reads and accepts
    stream = [0] * 40
    for address in LANE_RUN:
        stream += packet(address, 1) + [0]
    stream += packet(0x000) + [0] * 4
    for delay in (0, 3, 7, 15):
        stream += [0x40 | delay] + [0] * 5
    stream += packet(0x004) + [0] * 4
    stream += packet(0x106) + [0] * 4
    return stream + [0] * 16


TESTBENCH = """`timescale 1ns/1ps
module reset_x_tb;
  reg clk_core = 1'b0;
  reg clk_dl = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_dl_n = 1'b0;
  reg [103:0] smp_data = 104'd0;
  reg smp_mark = 1'b0;
  reg [7:0] dl_data = 8'd0;
  reg [103:0] samples [0:@CORE_CYCLES@ - 1];
  reg [7:0] downlink [0:@DL_BYTES@ - 1];
  wire [31:0] trg_data;
  wire trg_first;
  wire [15:0] ro_data;
  wire ro_valid;
  wire ro_first;
  wire [38:0] scan_out;
  integer cycle;
  integer byte_index;
  integer unknown = 0;
  integer frames = 0;
  integer readout_words = 0;

  laholm_tpg dut (
    .clk_core(clk_core), .clk_dl(clk_dl), .rst_core_n(rst_core_n), .rst_dl_n(rst_dl_n),
    .smp_data(smp_data), .smp_mark(smp_mark), .trg_data(trg_data), .trg_first(trg_first),
    .ro_data(ro_data), .ro_valid(ro_valid), .ro_first(ro_first), .dl_data(dl_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(39'd0), .scan_out(scan_out)
  );

  always #4.15835 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #12.47505 clk_dl = ~clk_dl;
  end

  initial begin
    $readmemh("samples.hex", samples);
    $readmemh("downlink.hex", downlink);
    for (cycle = 0; cycle < @CORE_CYCLES@; cycle = cycle + 1) begin
      @(posedge clk_core);
      #1;
      if (cycle == @RESET_CYCLES@)
        rst_core_n = 1'b1;
      smp_data = samples[cycle];
      smp_mark = (cycle % 3) == 0;
      @(negedge clk_core);
      if ($isunknown({trg_data, trg_first, ro_data, ro_valid, ro_first, scan_out})) begin
        if (unknown < 10)
          $display("UNKNOWN cycle %0d trg_data %h trg_first %b ro_data %h ro_valid %b ro_first %b scan_out %h",
                   cycle, trg_data, trg_first, ro_data, ro_valid, ro_first, scan_out);
        unknown = unknown + 1;
      end
      frames = frames + (trg_first === 1'b1);
      readout_words = readout_words + (ro_valid === 1'b1);
    end
    $display("RESULT cycles %0d unknown %0d frames %0d readout_words %0d", @CORE_CYCLES@, unknown, frames, readout_words);
    $finish;
  end

  initial begin
    byte_index = 0;
    repeat (@RESET_DL@) @(posedge clk_dl);
    #2 rst_dl_n = 1'b1;
    while (byte_index < @DL_BYTES@) begin
      @(posedge clk_dl);
      #2 dl_data = downlink[byte_index];
      byte_index = byte_index + 1;
    end
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that holds the design's files")
    parser.add_argument("--model", action="append", default=[], help="Verilog of a kit cell or macro")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, without files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    files = [str(Path(args.root, name).resolve()) for name in design["files"]] + \
        [str(Path(name).resolve()) for name in args.model]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print(f"FAIL reset X: missing {missing}")
        return 1

    generator = random.Random(args.seed)
    samples = [generator.getrandbits(104) for _ in range(CORE_CYCLES)]
    (out / "samples.hex").write_text("".join(f"{word:026x}\n" for word in samples))
    stream = downlink_bytes()
    (out / "downlink.hex").write_text("".join(f"{byte:02x}\n" for byte in stream))
    text = TESTBENCH
    for key, value in {"CORE_CYCLES": CORE_CYCLES, "RESET_CYCLES": RESET_CYCLES,
                       "RESET_DL": RESET_CYCLES // 3 + 1, "DL_BYTES": len(stream)}.items():
        text = text.replace(f"@{key}@", str(value))
    (out / "reset_x_tb.sv").write_text(text)
    (out / "files.f").write_text("\n".join(files + [str(out / "reset_x_tb.sv")]) + "\n")

    command = shlex.split(args.simulator) + ["-f", str(out / "files.f"), "--top", "reset_x_tb",
                                             "--seed", str(args.seed)]
    run = subprocess.run(command, cwd=out, capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    result = [line.split() for line in run.stdout.splitlines() if line.startswith("RESULT ")]
    for line in run.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            print(line)
    if run.returncode != 0 or len(result) != 1:
        print(f"FAIL reset X: the simulation did not finish (exit {run.returncode}), see {out / 'run.log'}")
        return 1
    figures = dict(zip(result[0][1::2], (int(value) for value in result[0][2::2])))
    print(f"reset X: {figures['cycles']} core cycles, reset released at cycle {RESET_CYCLES}, "
          f"{figures['frames']} frames and {figures['readout_words']} readout words, "
          f"{figures['unknown']} cycles with an unknown output")
    failures = []
    if figures["unknown"]:
        failures.append(f"{figures['unknown']} cycles with an unknown output")
    if not figures["frames"] or not figures["readout_words"]:
        failures.append("no traffic reached trg_data or ro_data, so the run shows nothing")
    for failure in failures:
        print(f"FAIL reset X: {failure}")
    print(f"reset X: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
