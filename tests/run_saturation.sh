#!/bin/sh
# Counter saturation cases on the top-level testbench in Verilator: each case
# must pass on rtl/, and fail on a copy of rtl/ whose counter wraps, on
# exactly the replies read after the wrap.
# Usage: tests/run_saturation.sh BUILD_DIR
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: tests/run_saturation.sh BUILD_DIR}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"
case $build in
    /*) ;;
    *) build=$root/$build ;;
esac
mkdir -p "$build"

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# the testbench on the design files of an RTL folder, and any extra files
build_bench() {
    source=$1
    out=$2
    shift 2
    rtl=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))" "$source")
    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
        --top-module laholm_tb -Mdir "$out/obj" tb/laholm_tb.sv $rtl "$@" $models > "$out/verilate.log" 2>&1 ||
        { tail -n 20 "$out/verilate.log"; echo "SATURATION FAIL: the testbench did not build on $source"; exit 1; }
}

failed=0

# a case on a built bench, and the last BENCH line it must print
run() {
    bench=$1
    name=$2
    want=$3
    log=$4
    start=$(date +%s)
    "$bench/obj/Vlaholm_tb" +cases=saturation +test="$name" +period_ns=8.3167 > "$log" 2>&1 || true
    last=$(grep BENCH "$log" | tail -n 1 || true)
    echo "$name on $(basename "$bench"): $last ($(($(date +%s) - start)) s)"
    if [ "$last" != "$want" ]; then
        echo "  expected: $want"
        failed=1
    fi
}

# every case passes on rtl/
mkdir -p "$build/rtl"
build_bench rtl "$build/rtl"
for name in dropped_saturation refused_saturation collisions_saturation; do
    run "$build/rtl" "$name" "BENCH PASS" "$build/rtl/$name.log"
done

# each case fails on the copy whose counter it saturates
wrapped() {
    counter=$1
    name=$2
    want=$3
    copy=$build/wrap_$counter
    sh tests/wrap_counter.sh "$counter" rtl "$copy/rtl"
    build_bench "$copy/rtl" "$copy" "$copy/rtl/event_counter_wrap.v"
    run "$copy" "$name" "$want" "$copy/$name.log"
}

wrapped dropped dropped_saturation "BENCH FAIL 2 mismatches, 0 failed checks"
wrapped refused refused_saturation "BENCH FAIL 70 mismatches, 0 failed checks"
wrapped collisions collisions_saturation "BENCH FAIL 2 mismatches, 0 failed checks"

if [ "$failed" -ne 0 ]; then
    echo "SATURATION FAIL"
    exit 1
fi
echo "SATURATION PASS"
