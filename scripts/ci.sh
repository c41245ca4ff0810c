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

# The top's bench, mutants and coverage are the longest step, so they run
# beside the rest; their result is counted at the end.
background() {
    local name=$1
    shift
    ( step "$name" "$@" > "build/ci/$name.result" ) &
}
mkdir -p build/ci
background top_bench signoff run signoff/kelvin_sce.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_top_bench

step macro_pins python3 scripts/check_macro_pins.py
step model_selftest python3 -m model.selftest
step xcheck bash scripts/xcheck.sh
step slice_bench signoff run signoff/kelvin_slice.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_slice_bench
step slice_place make slice-place
step slice_floorplan make slice-check
step slice_early signoff run signoff/kelvin_slice.toml --early build/slice/6_detail_place.odb -j 4 --out build/signoff/ci_slice_early
step top_synth make top-synth
step top_early signoff run signoff/kelvin_sce.toml --early build/top/synth/1_synth.v -j 4 --out build/signoff/ci_top_early

wait
cat build/ci/top_bench.result
if grep -q '^PASS' build/ci/top_bench.result; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

echo "ci: ${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
