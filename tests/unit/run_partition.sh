#!/bin/sh
# Partition unit test: model against the per-channel arithmetic, then the RTL
# against the model on random traffic in Verilator, for every TAIL_LEN.
# Usage: tests/unit/run_partition.sh [seeds per TAIL_LEN] [cycles per seed]
set -eu

seeds=${1:-3}
cycles=${2:-20000}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/partition_unit
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"
mkdir -p "$build"

rtl="rtl/tpg_partition.v rtl/reset_stage.v rtl/tpg_lane.v rtl/tpg_lane_regs.v rtl/tpg_lane_filter.v
     rtl/tpg_lane_correct.v rtl/tpg_lane_tail.v rtl/tail_ram.v rtl/clock_gate.v"
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

failed=0

python3 tests/unit/first_coefficient_check.py || failed=1

for tail_len in 4 5 6 7; do
    python3 tests/unit/lane_reference.py --seeds "$seeds" --tail-len "$tail_len" || failed=1

    obj=$build/obj_$tail_len
    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        -GTAIL_LEN="$tail_len" --top-module tb_partition -Mdir "$obj" \
        tests/unit/tb_partition.sv $rtl $models > "$build/verilate_$tail_len.log" 2>&1

    # plain traffic for each seed, then one run of extreme settings and one of
    # full-scale swings that saturate the corrected values
    seed=1
    while [ "$seed" -le $((seeds + 2)) ]; do
        flavour=
        [ "$seed" -eq $((seeds + 1)) ] && flavour=--stress
        [ "$seed" -eq $((seeds + 2)) ] && flavour=--swing
        case_dir=$build/tail${tail_len}_seed$seed
        stats=$(python3 tests/unit/partition_vectors.py --seed "$seed" --cycles "$cycles" \
            --tail-len "$tail_len" $flavour --out "$case_dir")
        result=$("$obj/Vtb_partition" +case="$case_dir" +cycles="$cycles" | grep PARTITION || true)
        echo "TAIL_LEN $tail_len seed $seed $flavour: $stats: $result"
        case $result in
            "PARTITION PASS"*) ;;
            *) failed=1 ;;
        esac
        seed=$((seed + 1))
    done
done

# Random start states, with the reset held from time zero and so no reset
# edge: every register must still come out of reset as the model's do.
obj=$build/obj_random
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-assign unique --x-initial unique --top-module tb_partition -Mdir "$obj" \
    tests/unit/tb_partition.sv $rtl $models > "$build/verilate_random.log" 2>&1
for start in 1 2 3; do
    result=$("$obj/Vtb_partition" +verilator+rand+reset+2 +verilator+seed+$start \
        +case="$build/tail5_seed1" +cycles="$cycles" | grep PARTITION || true)
    echo "random start $start: $result"
    case $result in
        "PARTITION PASS"*) ;;
        *) failed=1 ;;
    esac
done

# The kept bad case has one energy bit flipped and must be caught.
bad=tests/cases/partition/flipped_energy
lines=$(wc -l < "$bad/expected.hex")
result=$("$build/obj_5/Vtb_partition" +case="$bad" +cycles="$lines" | grep PARTITION || true)
echo "bad case: $result"
case $result in
    "PARTITION FAIL 1 "*) ;;
    *) failed=1 ;;
esac

if [ "$failed" -ne 0 ]; then
    echo "PARTITION UNIT FAIL"
    exit 1
fi
echo "PARTITION UNIT PASS"
