#!/usr/bin/env bash
# Control units against the model: generate the cases, build the testbench, run every case.
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${1:-$root/build/top/unit}"
mkdir -p "$out"

python3 "$root/tests/unit/control_case.py" "$out/cases"

# the FIFO handshake on the model with synchronizer jitter, and a broken variant that must fail
python3 "$root/tests/unit/fifo_jitter.py" | tail -1
if python3 "$root/tests/unit/fifo_jitter.py" --runs 1 --no-discard >"$out/jitter_bad.log" 2>&1; then
    echo "fifo_jitter --no-discard: passed, but must fail"
    exit 1
fi
echo "fifo_jitter --no-discard: fails as it must"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module control_tb \
    --Mdir "$out/obj" -o control_tb \
    "$root/tests/unit/control_tb.sv" "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" \
    "$root/rtl/reset_sync.v" "$root/rtl/reset_stage.v" "$root/rtl/sync2.v" "$root/rtl/dl_decoder.v" "$root/rtl/cmd_fifo.v" \
    "$root/rtl/reg_map.v" "$root/rtl/event_counter.v" "$root/rtl/clock_gate.v" >"$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

status=0
for case in "$out"/cases/*/; do
    name="$(basename "$case")"
    if "$out/obj/control_tb" +case="$case" >"$out/$name.log" 2>&1 && grep -q "CONTROL PASS" "$out/$name.log"; then
        echo "$name: $(grep "CONTROL PASS" "$out/$name.log")"
    else
        echo "$name: FAIL"
        head -12 "$out/$name.log"
        status=1
    fi
done
# a case with one wrong expected bit must fail
if "$out/obj/control_tb" +case="$root/tests/cases/control_bad" >"$out/bad.log" 2>&1; then
    echo "control_bad: passed, but must fail"
    status=1
else
    echo "control_bad: fails as it must ($(grep -c "^cycle" "$out/bad.log") mismatch)"
fi
exit $status
