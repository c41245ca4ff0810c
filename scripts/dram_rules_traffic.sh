#!/usr/bin/env bash
# DRAM rule checker alone: legal multi-transaction traffic must be quiet, every illegal variant must report its rule
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=tests/cases/dram_rules_traffic
work=build/dram_rules_traffic
jobs=${DRAM_TRAFFIC_JOBS:-2}
verilator=${VERILATOR:-verilator}
sources="tb/top/kelvin_sce_tb_pkg.sv tb/top/kelvin_sce_tb_dram.sv tb/top/kelvin_sce_tb_dram_rules.sv tb/dram_rules/dram_rules_controller.sv
    tb/dram_rules/dram_rules_walker.sv tb/dram_rules/dram_rules_tb.sv"

# one run: legal NAME ARGS... or variant NAME RULE PATTERN
judge() {
    local kind=$1 name=$2 log=$work/runs/$2.log first
    if [ "$kind" = legal ]; then
        shift 2
        timeout 300 "$work/obj/traffic" "$@" > "$log" 2>&1
        [ $? -eq 124 ] && { echo "FAIL legal $name: timed out"; return; }
        first=$(grep -m1 '^ERROR' "$log" | cut -c1-220)
        if [ -n "$first" ]; then
            echo "FAIL legal $name: $first"
        elif grep -q '^DRAM RULES TRAFFIC PASS' "$log"; then
            echo "PASS legal $name: $(grep -m1 '^DRAM RULES TRAFFIC' "$log" | sed 's/^DRAM RULES TRAFFIC PASS (\(.*\))/\1/'), $(
                grep -m1 '^walker:' "$log" | sed 's/^walker: \([0-9]* commits\), \([0-9]* recoveries\).*/\1, \2/'), $(
                grep -m1 '^port:' "$log" | sed 's/.*\(at most [0-9]* writes and [0-9]* reads outstanding\).*/\1/'), $(
                grep -m1 '^controller:' "$log" | sed 's/.*, \([0-9]* read beats interleaved\).*/\1/')"
        else
            echo "FAIL legal $name: $(grep -m1 '^DRAM RULES TRAFFIC' "$log" || echo 'no verdict line')"
        fi
        return
    fi
    local rule=$3 pattern=$4
    timeout 300 "$work/obj/traffic" +seed=1 +cycles=15000 +break="$name" > "$log" 2>&1
    [ $? -eq 124 ] && { echo "FAIL variant $name: timed out"; return; }
    grep -q "^BREAK $name " "$log" || { echo "FAIL variant $name: never broke its rule"; return; }
    first=$(grep -m1 '^ERROR' "$log" | sed 's/^ERROR cycle [0-9]*: //')
    [ -n "$first" ] || { echo "FAIL variant $name: no error reported"; return; }
    # RULE* takes the rule part among all errors, where another rule's check
    # of the same handshake always comes first
    if [[ $rule == *'*' ]]; then
        rule=${rule%'*'}
        local hit
        hit=$(grep '^ERROR' "$log" | sed 's/^ERROR cycle [0-9]*: //' | grep "^DRAM rule $rule: " |
              sed "s/^DRAM rule $rule: //" | grep -m1 -E -- "$pattern")
        if [ -n "$hit" ]; then
            echo "PASS variant $name: DRAM rule $rule: $(echo "$hit" | cut -c1-180) (first: $(echo "$first" | cut -c1-60))"
        else
            echo "FAIL variant $name: no error of rule $rule with its part, first: $(echo "$first" | cut -c1-200)"
        fi
        return
    fi
    case $first in
        "DRAM rule $rule: "*)
            if echo "${first#DRAM rule $rule: }" | grep -Eq -- "$pattern"; then
                echo "PASS variant $name: $(echo "$first" | cut -c1-200)"
            else
                echo "FAIL variant $name: first error has rule $rule but not its part: $(echo "$first" | cut -c1-200)"
            fi ;;
        *) echo "FAIL variant $name: first error is not rule $rule: $(echo "$first" | cut -c1-200)" ;;
    esac
}
export -f judge
export work

[ -f $cases/legal.txt ] && [ -f $cases/variants.txt ] || { echo "FAIL dram-rules-traffic: case lists missing"; exit 1; }
bad=$(awk '!/^#/ && NF && NF < 2' $cases/legal.txt; awk '!/^#/ && NF && NF < 3' $cases/variants.txt)
[ -z "$bad" ] || { echo "FAIL dram-rules-traffic: unparsed case line: $bad"; exit 1; }
start=$SECONDS
mkdir -p $work/runs
rm -f $work/runs/*.log
if [ -z "${DRAM_TRAFFIC_NO_BUILD:-}" ]; then
    "$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        --top-module dram_rules_tb --Mdir $work/obj -o traffic -j "$jobs" --build-jobs "$jobs" $sources \
        > $work/build.log 2>&1 || { echo "FAIL dram-rules-traffic: build failed (see $work/build.log)"; exit 1; }
fi
built=$((SECONDS - start))

{
    awk '!/^#/ && NF {printf "legal %s", $1; for (i = 2; i <= NF; i++) printf " %s", $i; print ""}' $cases/legal.txt
    awk '!/^#/ && NF {printf "variant %s %s ", $1, $2; $1 = $2 = ""; sub(/^ +/, ""); print}' $cases/variants.txt
} | while read -r kind name rest; do
    if [ "$kind" = legal ]; then
        printf '%s\0' "judge legal $name $rest"
    else
        rule=${rest%% *}
        pattern=${rest#* }
        printf '%s\0' "judge variant $name $rule $(printf '%q' "$pattern")"
    fi
done | xargs -0 -P "$jobs" -I{} bash -c '{}' > $work/verdicts.txt

sort -k2,2 -s $work/verdicts.txt
legal=$(grep -c ' legal ' $work/verdicts.txt)
variants=$(grep -c ' variant ' $work/verdicts.txt)
expected_legal=$(grep -cv '^#\|^$' $cases/legal.txt)
expected_variants=$(grep -cv '^#\|^$' $cases/variants.txt)
failed=$(grep -c '^FAIL' $work/verdicts.txt)
echo "dram-rules-traffic: $(grep -c '^PASS legal' $work/verdicts.txt) of $expected_legal legal runs quiet, $(grep -c '^PASS variant' $work/verdicts.txt) of $expected_variants illegal variants reported their rule part ($built s build, $((SECONDS - start)) s in all)"
[ "$failed" -eq 0 ] && [ "$legal" -eq "$expected_legal" ] && [ "$variants" -eq "$expected_variants" ]
