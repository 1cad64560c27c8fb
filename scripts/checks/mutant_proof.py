#!/usr/bin/env python3
"""Prove a mutant of the correction loop unobservable, or show the trace that tells it apart."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

RTL = Path("rtl/tpg_lane_correct.v")
MITER = Path("scripts/checks/correct_miter.sv")

# name: (call site whose saturate() is mutated, edit inside the function)
MUTANTS = {
    # partition survivor 9: negative saturation of r_next gives 0x00000
    "r_next_negative_bit19": ("wire [19:0] r_next = saturate(",
                            ("20'h80000 : 20'h7FFFF", "20'h00000 : 20'h7FFFF")),
    # partition survivor 32: bit 1 of either saturation value of stored_next
    "stored_next_saturation_bit1": ("wire [19:0] stored_next = saturate(",
                                    ("20'h80000 : 20'h7FFFF;", "(20'h80000 ^ 20'h2) : (20'h7FFFF ^ 20'h2);")),
    # top survivor of release 1.1's draw with seed 1: the sign of stored_next's difference stuck at 1
    # where it picks the saturation value, so that a positive overflow would give 0x80000
    "stored_next_condition_stuck": ("wire [19:0] stored_next = saturate(",
                                    ("saturate = value[20] ? 20'h80000", "saturate = 1'b1 ? 20'h80000")),
    # top mutant 13, caught by the bench: bit 7 of an unsaturated stored_next
    "stored_next_difference_bit7": ("wire [19:0] stored_next = saturate(",
                                    ("saturate = value[19:0];", "saturate = value[19:0] ^ 20'h80;")),
}

SBY = """[options]
mode prove
depth {depth}
timeout {timeout}

[engines]
smtbmc {solver}

[script]
read_verilog -formal tpg_lane_correct.v
read_verilog -formal tpg_lane_correct_mutant.v
read_verilog -formal -sv correct_miter.sv
prep -top correct_miter

[files]
tpg_lane_correct.v
tpg_lane_correct_mutant.v
correct_miter.sv
"""


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"FAIL mutant proof: '{old}' is not found exactly once")
    return text.replace(old, new)


def mutate(source, call_site, edit):
    # The function is shared by both call sites, so the mutant gets its own copy.
    function = re.search(r"    function \[19:0\] saturate;.*?endfunction\n", source, re.S)
    if function is None:
        sys.exit("FAIL mutant proof: no saturate function")
    copy = re.sub(r"\bsaturate\b", "saturate_mutant", replace_once(function.group(0), *edit))
    source = source.replace(function.group(0), function.group(0) + "\n" + copy)
    source = replace_once(source, call_site, call_site.replace("saturate(", "saturate_mutant("))
    return replace_once(source, "module tpg_lane_correct ", "module tpg_lane_correct_mutant ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--depth", type=int, default=32)
    # The installed Yices can pass a false property on a 64-bit sum. Our sums
    # are narrower, but Z3 keeps the verdict independent of that count.
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    source = RTL.read_text()
    (args.out / "tpg_lane_correct.v").write_text(source)
    (args.out / "tpg_lane_correct_mutant.v").write_text(mutate(source, *MUTANTS[args.mutant]))
    (args.out / "correct_miter.sv").write_text(MITER.read_text())
    (args.out / "proof.sby").write_text(SBY.format(depth=args.depth, solver=args.solver, timeout=args.timeout))

    shutil.rmtree(args.out / "proof", ignore_errors=True)
    started = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=args.out, capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL mutant proof {args.mutant}: SBY did not start ({error})")
        return 1
    seconds = time.monotonic() - started
    (args.out / "sby.log").write_text(result.stdout + result.stderr)
    status = (args.out / "proof" / "status").read_text().split() if (args.out / "proof" / "status").exists() else []

    # only a finished proof passes
    if result.returncode == 0 and status[:1] == ["PASS"]:
        print(f"PASS mutant proof {args.mutant}: outputs equal, k-induction depth {args.depth}, "
              f"smtbmc {args.solver}, {seconds:.0f} s")
        return 0
    verdict = status[0] if status else "no status"
    print(f"FAIL mutant proof {args.mutant}: {verdict} after {seconds:.0f} s with smtbmc {args.solver}, "
          f"see {args.out}/sby.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
