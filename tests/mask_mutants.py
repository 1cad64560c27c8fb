#!/usr/bin/env python3
"""Mutants of the channel mask against the channel mask cases on the top-level testbench.

Every mutant is one change to the mask's lines in the lane (tpg_lane.v,
tpg_lane_regs.v, tpg_lane_tail.v). The testbench is built with Verilator on a
copy of rtl/ with that change, and each channel mask case is run alone on it,
with regress/lane_registers as well where the change touches the LANE_CTRL
read-back. A mutant is caught when some case ends in
"BENCH FAIL n mismatches, m failed checks". Any other end of a run, a build
that fails or an edit that does not find its text once fails the script.

The unchanged copy runs first and must pass every case. A mutant listed with
a reason is expected to survive because no case can see it, and the script
fails if it is caught, as it does for every other mutant that survives.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CASES = ["mask_alone", "mask_slots", "mask_timing", "mask_hits", "mask_all", "mask_readback", "mask_reset"]
READBACK_CASE = "lane_registers"

KIT_MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

RUN_SECONDS = 600

# the mask's lines, which must be in the copy as given
SELECT = "wire masked = decision_phase[1] ? mask[2] : (decision_phase[0] ? mask[1] : mask[0]);"
KEEP = "wire keep = run & ~start & found_d & ~masked;"
ENERGY = "energy <= keep ? energy_d : 10'd0;"
RESET = "            mask <= 3'b000;\n"
WRITE = "mask <= cfg_wdata[3:1];"
CTRL_WRITE = ("            if (cfg_write & sel_ctrl) begin\n                run <= cfg_wdata[0];\n"
              "                mask <= cfg_wdata[3:1];\n            end\n            if (cfg_write & sel_status)\n"
              "                tail_rejected <= 1'b0;\n")
READBACK = "4'h0: cfg_rdata = {12'd0, mask, run};"
PHASE = "assign decision_phase = ram_addr[5:4];"

LANE = "tpg_lane.v"
REGS = "tpg_lane_regs.v"
TAIL = "tpg_lane_tail.v"


def select(bit, value):
    return SELECT.replace(f"mask[{bit}]", f"1'b{value}")


def readback(bit, value):
    bits = [f"mask[{b}]" if b != bit else f"1'b{value}" for b in (2, 1, 0)]
    return READBACK.replace("mask", ", ".join(bits))


def register(bit, value):
    """The register bit held at a constant: written so, and reset so."""
    bits = [f"cfg_wdata[{b + 1}]" if b != bit else f"1'b{value}" for b in (2, 1, 0)]
    edits = [(REGS, WRITE, f"mask <= {{{', '.join(bits)}}};")]
    if value:
        edits.append((REGS, RESET, f"            mask <= 3'b{1 << bit:03b};\n"))
    return edits


# Each mutant: its edits (file, text found once, replacement), whether it
# touches the read-back, and for a mutant that no case can see, the reason.
MUTANTS = {}

for bit in range(3):
    for value in (0, 1):
        MUTANTS[f"select_bit{bit}_stuck{value}"] = ([(LANE, SELECT, select(bit, value))], False, None)
for bit in range(3):
    for value in (0, 1):
        MUTANTS[f"readback_bit{bit}_stuck{value}"] = ([(REGS, READBACK, readback(bit, value))], True, None)
for bit in range(3):
    for value in (0, 1):
        MUTANTS[f"register_bit{bit}_stuck{value}"] = (register(bit, value), True, None)

MUTANTS.update({
    "select_bits_swapped": ([(LANE, SELECT, "wire masked = decision_phase[0] ? mask[2] : "
                              "(decision_phase[1] ? mask[1] : mask[0]);")], False, None),
    "select_rotated": ([(LANE, SELECT, "wire masked = decision_phase[1] ? mask[0] : "
                         "(decision_phase[0] ? mask[2] : mask[1]);")], False, None),
    "select_phase_three": ([(LANE, SELECT, "wire masked = (decision_phase == 2'd2) ? mask[2] : "
                             "((decision_phase == 2'd1) ? mask[1] : mask[0]);")], False,
                           "in a cycle that can report, decision_phase holds the previous cycle's phase_c "
                           "(make check-mask-select-proof), and the phase that the input stage counts runs 0, 1, "
                           "2, so phase 3 never reaches the select there"),
    "select_from_range_bits": ([(TAIL, PHASE, "assign decision_phase = ram_addr[3:2];")], False, None),
    "keep_ignores_mask": ([(LANE, KEEP, "wire keep = run & ~start & found_d;")], False, None),
    "energy_ignores_mask": ([(LANE, ENERGY, "energy <= (run & ~start & found_d) ? energy_d : 10'd0;")], False,
                            "a masked decision leaves cand_found 0 with its energy on cand_energy, against the "
                            "partition port rule, but the frame sorter is that port's only load and zeroes a "
                            "candidate whose captured found bit is low, so no chip output shows it; the partition "
                            "unit test compares cand_energy and fails on it (make test-mask-unit-mutant)"),
    "masked_registered": ([(LANE, SELECT, "reg masked;\n\n    always @(posedge clk)\n        " +
                            SELECT.replace("wire masked =", "masked <="))], False, None),
    "mask_late": ([(LANE, SELECT, "reg [2:0] mask_late;\n\n    always @(posedge clk)\n"
                    "        mask_late <= mask;\n\n    " + SELECT.replace("mask[", "mask_late["))], False, None),
    "mask_early": ([(LANE, SELECT, "wire [2:0] mask_early = (cfg_write & (cfg_addr == 7'h00)) ? cfg_wdata[3:1] "
                     ": mask;\n    " + SELECT.replace("mask[", "mask_early["))], False, None),
    "write_on_status": ([(REGS, CTRL_WRITE, CTRL_WRITE.replace("                mask <= cfg_wdata[3:1];\n", "")
                          .replace("if (cfg_write & sel_status)\n                tail_rejected <= 1'b0;\n",
                                   "if (cfg_write & sel_status) begin\n                tail_rejected <= 1'b0;\n"
                                   "                mask <= cfg_wdata[3:1];\n            end\n"))], True, None),
    "write_low_bits": ([(REGS, WRITE, "mask <= cfg_wdata[2:0];")], True, None),
    "reset_missing": ([(REGS, RESET, "")], True, None),
    "reset_bit0_missing": ([(REGS, RESET, "            mask[2:1] <= 2'b00;\n")], True, None),
    "reset_bit1_missing": ([(REGS, RESET, "            mask[2] <= 1'b0;\n            mask[0] <= 1'b0;\n")], True,
                           None),
    "reset_bit2_missing": ([(REGS, RESET, "            mask[1:0] <= 2'b00;\n")], True, None),
    "reset_ones": ([(REGS, RESET, "            mask <= 3'b111;\n")], True, None),
    "reset_bit0_one": ([(REGS, RESET, "            mask <= 3'b001;\n")], True, None),
    "readback_shifted": ([(REGS, READBACK, "4'h0: cfg_rdata = {11'd0, mask, run, 1'b0};")], True, None),
    "readback_reversed": ([(REGS, READBACK, "4'h0: cfg_rdata = {12'd0, mask[0], mask[1], mask[2], run};")],
                          True, None),
    "readback_missing": ([(REGS, READBACK, "4'h0: cfg_rdata = {15'd0, run};")], True, None),
})


def apply(rtl, edits):
    for file, old, new in edits:
        path = rtl / file
        text = path.read_text()
        if text.count(old) != 1:
            raise SystemExit(f"MASK MUTANTS FAIL: {file} holds the text to change {text.count(old)} times, "
                             f"not once: {old.strip()[:70]}")
        path.write_text(text.replace(old, new))


def build(folder, rtl, bench, threads):
    """The testbench on the copy in rtl; seconds taken."""
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(rtl / Path(f).name) for f in design["files"]]
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("MASK MUTANTS FAIL: PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    models = [str(kit / model) for model in KIT_MODELS]
    started = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", "laholm_tb", "-Mdir", str(folder / "obj"),
               str(bench)] + files + models
    with open(folder / "verilate.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if done.returncode != 0 or not (folder / "obj" / "Vlaholm_tb").exists():
        tail = (folder / "verilate.log").read_text().splitlines()[-20:]
        print("\n".join(tail))
        raise SystemExit(f"MASK MUTANTS FAIL: the testbench did not build in {folder}")
    return time.time() - started


def run(folder, cases, test):
    """(mismatches, failed checks) of one case, or None for a pass."""
    log = folder / f"{test}.log"
    relative = os.path.relpath(cases, ROOT / "tests" / "cases")
    command = [str(folder / "obj" / "Vlaholm_tb"), f"+cases={relative}", f"+test={test}", "+period_ns=8.3167"]
    try:
        with open(log, "w") as out:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, cwd=ROOT,
                           timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"MASK MUTANTS FAIL: {test} ran out of {RUN_SECONDS} s in {folder}")
    lines = [line for line in log.read_text().splitlines() if line.startswith("BENCH")]
    last = lines[-1] if lines else "no BENCH line"
    if last == "BENCH PASS":
        return None
    found = re.fullmatch(r"BENCH FAIL (\d+) mismatches, (\d+) failed checks", last)
    if not found:
        raise SystemExit(f"MASK MUTANTS FAIL: {test} in {folder} ended in '{last}'")
    return int(found.group(1)), int(found.group(2))


def run_all(folder, cases, regress, readback):
    results = {test: run(folder, cases, test) for test in CASES}
    if readback:
        results[f"regress/{READBACK_CASE}"] = run(folder, regress, READBACK_CASE)

    # each build takes about 150 MB, so only its logs and RTL are kept
    shutil.rmtree(folder / "obj")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="mutants to run (default: all)")
    parser.add_argument("--src", default=str(ROOT), help="folder that holds rtl/ and tb/")
    parser.add_argument("--work", default=str(ROOT / "build" / "mask_mutants"))
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases" / "channel_mask"))
    parser.add_argument("--regress", default=str(ROOT / "tests" / "cases" / "regress"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print each mutant's changed lines and stop")
    args = parser.parse_args()

    src, work = Path(args.src).resolve(), Path(args.work).resolve()
    cases, regress = Path(args.cases).resolve(), Path(args.regress).resolve()
    names = args.names or list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        raise SystemExit(f"MASK MUTANTS FAIL: no mutant {' '.join(unknown)}")
    if args.list:
        for name in names:
            for file, old, new in MUTANTS[name][0]:
                print(f"{name} ({file}):\n  - {old.strip()}\n  + {new.strip()}")
        return 0
    for path in [src / "rtl", src / "tb" / "laholm_tb.sv", cases / f"{CASES[0]}.exp.hex",
                 regress / f"{READBACK_CASE}.exp.hex"]:
        if not path.exists():
            raise SystemExit(f"MASK MUTANTS FAIL: no {path}")
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "laholm_tb.sv"
    shutil.copy(src / "tb" / "laholm_tb.sv", bench)

    # unchanged copy
    started = time.time()
    folder = work / "unchanged"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(src / "rtl", folder / "rtl")
    for name in names:
        probe = work / "probe"
        shutil.rmtree(probe, ignore_errors=True)
        shutil.copytree(src / "rtl", probe)
        apply(probe, MUTANTS[name][0])
        shutil.rmtree(probe)
    seconds = build(folder, folder / "rtl", bench, args.threads)
    base = run_all(folder, cases, regress, True)
    failing = [test for test, result in base.items() if result]
    print(f"unchanged: built in {seconds:.0f} s, "
          + ("every case passes" if not failing else f"FAIL in {' '.join(failing)}"))
    if failing:
        raise SystemExit("MASK MUTANTS FAIL: the unchanged copy fails")

    # mutants
    rows = []
    wrong = []
    for name in names:
        edits, touches_readback, reason = MUTANTS[name]
        folder = work / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(src / "rtl", folder / "rtl")
        apply(folder / "rtl", edits)
        seconds = build(folder, folder / "rtl", bench, args.threads)
        results = run_all(folder, cases, regress, touches_readback)
        caught = {test: result for test, result in results.items() if result}
        verdict = "caught" if caught else ("unobservable" if reason else "SURVIVED")
        if caught and reason:
            verdict = "CAUGHT, listed as unobservable"
        if verdict not in ("caught", "unobservable"):
            wrong.append(name)
        detail = " ".join(f"{test}={m}/{c}" for test, (m, c) in caught.items()) or "-"
        rows.append((name, verdict, detail, reason or ""))
        print(f"{name}: {verdict}, {detail} (mismatches/failed checks; built in {seconds:.0f} s)")

    with open(work / "results.txt", "w") as out:
        out.write("mutant\tverdict\tcases that fail (mismatches/failed checks)\twhy no case sees it\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"{len(rows)} mutants, {sum(row[1] == 'caught' for row in rows)} caught, "
          f"{sum(row[1] == 'unobservable' for row in rows)} unobservable as listed, {len(wrong)} wrong; "
          f"{time.time() - started:.0f} s; table in {work / 'results.txt'}")
    if wrong:
        print(f"MASK MUTANTS FAIL: {' '.join(wrong)}")
        return 1
    print("MASK MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
