#!/usr/bin/env bash
# Landing checks, one step a line; any failed step fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
    else
        {
            echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
            tail -n 30 "$log" | sed 's/^/    /'
        } > "build/ci/$name.result"
        return 1
    fi
}

# The steps run side by side on the 15 cores. The slice's placement takes
# 8 threads for about four minutes (flow/scripts/kit.tcl pins every OpenROAD
# session to 8), the benches' mutant runs 4 and 3 jobs, the scoreboard orders 3,
# the walker unit bench 2, and release 1.2's bench, mutants and coverage on the
# patched copies 3.
# A chain stops at its first failed step, and the steps after it count as failed.
chain() {
    (
        for name in "$@"; do
            step "$name" ${commands[$name]} || break
        done
    ) &
}

declare -A commands=(
    [top_bench]="signoff run signoff/kelvin_sce.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_top_bench"
    [slice_bench]="signoff run signoff/kelvin_slice.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_slice_bench"
    [macro_pins]="python3 scripts/check_macro_pins.py"
    [model_selftest]="python3 -m model.selftest"
    [xcheck]="bash scripts/xcheck.sh"
    [bench_methods]="make bench-methods"
    [scoreboard_orders]="make scoreboard-orders SCOREBOARD_ORDERS_JOBS=3"
    [slice_place]="make slice-place"
    [slice_floorplan]="make slice-check"
    [slice_early]="signoff run signoff/kelvin_slice.toml --early build/slice/6_detail_place.odb -j 2 --out build/signoff/ci_slice_early"
    [top_synth]="make top-synth"
    [top_early]="signoff run signoff/kelvin_sce.toml --early build/top/synth/1_synth.v -j 2 --out build/signoff/ci_top_early"
    [dram_rules_traffic]="make dram-rules-traffic DRAM_TRAFFIC_JOBS=2"
    [walker_unit]="env WALKER_UNIT_JOBS=2 make walker-unit"
    [eco_copies]="make eco-rtl eco-tb"
    [eco_bench]="signoff run signoff/kelvin_sce_eco.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_eco_bench"
)
order=(top_bench slice_bench macro_pins model_selftest xcheck bench_methods scoreboard_orders slice_place slice_floorplan slice_early
    top_synth top_early dram_rules_traffic walker_unit eco_copies eco_bench)

start=$SECONDS
chain top_bench
chain slice_bench
chain macro_pins model_selftest xcheck bench_methods scoreboard_orders
chain slice_place slice_floorplan slice_early
chain top_synth top_early
chain dram_rules_traffic walker_unit
chain eco_copies eco_bench
wait

passed=0
failed=0
for name in "${order[@]}"; do
    if [ -f "build/ci/$name.result" ]; then
        cat "build/ci/$name.result"
    else
        echo "FAIL $name (not run: an earlier step of its chain failed)"
    fi
    if grep -q '^PASS' "build/ci/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "ci: ${passed} passed, ${failed} failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]
