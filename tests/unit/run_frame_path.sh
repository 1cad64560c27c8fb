#!/bin/sh
# Frame path unit test: the RTL against the model on random traffic, and the
# model's outputs against the interface rules.
# Usage: tests/unit/run_frame_path.sh [seeds] [cycles per seed]
set -eu

seeds=${1:-4}
cycles=${2:-20000}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/frame_path_unit
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
mkdir -p "$build"

rtl="rtl/tpg_frame_path.v rtl/frame_input_stage.v rtl/frame_command_align.v rtl/frame_sort4.v
     rtl/frame_merge4.v rtl/frame_sorter.v rtl/frame_formatter.v rtl/accept_queue.v
     rtl/frame_buffer.v rtl/readout_builder.v rtl/frame_ram_64.v rtl/frame_ram_32.v rtl/clock_gate.v"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $lib/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $lib/RM_IHPSG13_1P_512x32_c2_bm_bist.v $lib/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

obj=$build/obj
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tb_frame_path -Mdir "$obj" tests/unit/tb_frame_path.sv $rtl $models \
    > "$build/verilate.log" 2>&1

failed=0
for kind in clean maxlat burst random fullqueue; do
    seed=1
    while [ "$seed" -le "$seeds" ]; do
        case_dir=$build/${kind}_seed$seed
        check=$(python3 tests/unit/frame_path_vectors.py --seed "$seed" --cycles "$cycles" \
            --kind "$kind" --out "$case_dir")
        result=$("$obj/Vtb_frame_path" +case="$case_dir" +cycles="$cycles" | grep "FRAME PATH" || true)
        echo "$kind seed $seed: $result"
        echo "  $check"
        case $result in
            "FRAME PATH PASS"*) ;;
            *) failed=1 ;;
        esac
        case $check in
            "check PASS"*) ;;
            *) failed=1 ;;
        esac
        seed=$((seed + 1))
    done
done

# The kept bad case has bit 0 of one readout frame word flipped in its
# expected outputs: the RTL comparison must find exactly that cycle, and the
# interface check must find the word.
bad=tests/cases/frame_path/flipped_readout
lines=$(wc -l < "$bad/expected.hex")
result=$("$obj/Vtb_frame_path" +case="$bad" +cycles="$lines" | grep "FRAME PATH" || true)
echo "bad case: $result"
case $result in
    "FRAME PATH FAIL 1 "*) ;;
    *) failed=1 ;;
esac
if check=$(python3 tests/unit/frame_path_check.py "$bad"); then
    echo "bad case check passed"
    failed=1
else
    echo "bad case: $check" | head -2
fi

if [ "$failed" -ne 0 ]; then
    echo "FRAME PATH UNIT FAIL"
    exit 1
fi
echo "FRAME PATH UNIT PASS"
