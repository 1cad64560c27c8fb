#!/usr/bin/env bash
# Continuous integration steps, each run to the end so that one failure does
# not hide the next. Exits non-zero when any step fails.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 40 "$out/$name.log"
    fi
}

# signoff's own verdict line must say PASS, OPEN or PARTIAL
signoff_step() {
    local config=$1
    local dir=$2
    shift 2
    signoff run "$config" --out "$dir" "$@" | tee "$dir.log"
}

# testbench, coverage and mutants at both levels
step bench_top signoff_step signoff/laholm_tpg.toml "$out/signoff_top" --only lock,design,bench,coverage,mutants
step bench_partition signoff_step signoff/tpg_partition.toml "$out/signoff_partition" --only lock,design,bench,coverage,mutants

# channel mask cases passing on the RTL and failing on release 1.3's
step mask_cases make test-mask-cases

# saturating counters past 16'hFFFF, each case failing on a wrapping copy,
# and the proof that stands in for MARKED
step saturation_cases make test-saturation-cases check-saturation-proof test-saturation-proof

# every region's reset against release 1.4.1's, and the proof failing on
# each faulty copy
step reset_region_proof make check-reset-region-proof test-reset-region-proof

# unit tests of the three RTL owners' units against the model
step unit_partition sh tests/unit/run_partition.sh 1 20000
step unit_frame_path sh tests/unit/run_frame_path.sh 1 10000
step unit_control sh tests/unit/run_control.sh

# every window at its upper latency bound on the model, failing at the bound
# of release 1.6, and the top cases' labelled checks failing on corrupted packets
step latency_bound make test-frame-path-bound-sweep
step case_labels python3 tests/gen_cases.py --bad-labels tests/cases/top/bad_labels.txt

# regression cases pass and their bad copy fails
step regress_cases make test-regress-cases

# the mark error case passes and its bad copy fails
step mark_cases make test-mark-cases

# power table by unit, failing on its bad inputs
step power_table make test-power-table

# approved cell list, and its check failing on a netlist with a four-input gate
step approved_list make check-approved-both test-check-approved

# flow of the partition through global placement, held to the plan
step place_partition make place-partition spares-partition
step floorplan_partition make check-floorplan-partition test-check-floorplan test-outline-fit check-spares-placed-partition
step equiv_partition make equiv-partition-placed

# the fill script on a small case, the top's straps over the partitions
# inside the partition's TopMetal2 lanes (release 1.4's top grid), the DEF
# comparison, the notch window check and the density measurement, each
# failing on its bad inputs
step fill_checks make test-fill test-strap-lanes test-compare-def test-notch-windows test-window-density \
    test-lef-fill test-lef-pins

# constraints of every level before routing
step early_partition make signoff-early-partition
step early_top make signoff-early-top

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
