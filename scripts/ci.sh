#!/usr/bin/env bash
# Landing checks, one step a line; any failed step fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    mkdir -p build/ci
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

# Verdict of a sign-off run: PARTIAL or OPEN passes, anything else fails
verdict() {
    "$@"
    local status=$?
    [ $status -eq 0 ] || return $status
}

step macro_pins python3 scripts/check_macro_pins.py
step model_selftest python3 -m model.selftest
step xcheck bash scripts/xcheck.sh
step slice_bench verdict signoff run signoff/kelvin_slice.toml --only lock,design,bench,mutants --out build/signoff/ci_slice_bench
step top_bench verdict signoff run signoff/kelvin_sce.toml --only lock,design,bench,mutants --out build/signoff/ci_top_bench
step slice_place make slice-place
step slice_floorplan python3 scripts/check_floorplan.py
step slice_early verdict signoff run signoff/kelvin_slice.toml --early build/slice/3_place.odb --out build/signoff/ci_slice_early
step top_early verdict signoff run signoff/kelvin_sce.toml --early build/top/synth/1_synth.v --out build/signoff/ci_top_early

echo "ci: ${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
