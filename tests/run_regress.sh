#!/bin/sh
# Regression cases on the top-level testbench in Verilator: each case of
# tests/cases/regress must pass, and the bad copy must fail with as many
# mismatches as replies were changed in it.
# Usage: tests/run_regress.sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/regress_bench
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"
mkdir -p "$build"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module laholm_tb -Mdir "$build/obj" tb/laholm_tb.sv $rtl $models > "$build/verilate.log" 2>&1 ||
    { tail -n 20 "$build/verilate.log"; echo "REGRESS FAIL: the testbench did not build"; exit 1; }
bench=$build/obj/Vlaholm_tb

failed=0

# a case, and the last BENCH line it must print
run() {
    name=$1
    want=$2
    "$bench" +cases=regress +test="$name" +period_ns=8.3167 > "$build/$name.log" 2>&1 || true
    last=$(grep BENCH "$build/$name.log" | tail -n 1 || true)
    echo "$name: $last"
    if [ "$last" != "$want" ]; then
        echo "  expected: $want"
        failed=1
    fi
}

for name in lane_restart lane_registers fast_bytes sort_slots threshold_writes; do
    run "$name" "BENCH PASS"
done
run bad_lane_registers "BENCH FAIL 2 mismatches, 0 failed checks"

if [ "$failed" -ne 0 ]; then
    echo "REGRESS FAIL"
    exit 1
fi
echo "REGRESS PASS"
