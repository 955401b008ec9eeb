#!/usr/bin/env bash
# Compares every output port of two source trees on every clock edge of the bench's runs
# Usage: fast/compare.sh REFERENCE_SRC GRADE_SRC WORK_DIR [PERIOD_NS]
# The runs take pix_clk at PERIOD_NS, the grade's 10.0 ns unless given.

set -u

if [ $# -ne 3 ] && [ $# -ne 4 ]; then
    echo "usage: $0 REFERENCE_SRC GRADE_SRC WORK_DIR [PERIOD_NS]"
    exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
tracer="$here/port_trace.sv"
reference=$(cd "$1" 2>/dev/null && pwd) || { echo "COMPARE FAIL: no source tree $1"; exit 1; }
grade=$(cd "$2" 2>/dev/null && pwd) || { echo "COMPARE FAIL: no source tree $2"; exit 1; }
work=$3
period=+period_ns=${4:-10.0}
jobs=4
run_seconds=120

fail() {
    echo "COMPARE FAIL: $*"
    exit 1
}

[[ $period =~ ^\+period_ns=[0-9]+(\.[0-9]+)?$ ]] || fail "period '${4:-}' is not a number of ns"
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -f "$tracer" ] || fail "no port tracer $tracer"
for tree in "$reference" "$grade"; do
    for file in tb/colorsep_tb.f design.json rtl/colorsep.sv; do
        [ -f "$tree/$file" ] || fail "no $file in $tree"
    done
done

case $work in
    "" | / | .) fail "work folder '$work' is not a folder of its own" ;;
esac
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Tracer against the ports
# Every output of colorsep in either tree must be an input of the tracer, or a port could
# differ unseen.
traced=$(sed -n '/^module port_trace/,/^);/p' "$tracer" | grep -o '^ *input logic.*' \
    | sed 's/,$//' | awk '{print $NF}' | grep -v '^pix_clk$\|^hclk$' | sort)
for tree in "$reference" "$grade"; do
    outputs=$(sed -n '/^module colorsep/,/^);/p' "$tree/rtl/colorsep.sv" | grep -o '^ *output .*' \
        | sed 's/ *\/\/.*//; s/,$//' | awk '{print $NF}' | sort)
    [ -n "$outputs" ] || fail "no output ports found in $tree/rtl/colorsep.sv"
    if [ "$outputs" != "$traced" ]; then
        fail "the tracer's ports ($(echo $traced)) are not the outputs of $tree/rtl/colorsep.sv ($(echo $outputs))"
    fi
done

# Runs from the grade's design file, each at the period
mapfile -t runs < <(python3 -c '
import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run)
' "$grade/design.json")
[ ${#runs[@]} -gt 0 ] || fail "no runs in $grade/design.json"

# Builds
# The two trees build at once with half the threads each, as tb/run_bench.sh builds the bench,
# with the tracer bound into colorsep.
build() {
    local tree=$1
    local name=$2
    mkdir -p "$work/$name"
    (cd "$tree" && verilator --binary --timing -j $((jobs / 2)) --build-jobs $((jobs / 2)) \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module colorsep_tb -f tb/colorsep_tb.f "$tracer" \
        --Mdir "$work/$name/verilator" -o colorsep_tb) > "$work/$name/build.log" 2>&1
}

start=$(date +%s)
build "$reference" reference &
reference_build=$!
build "$grade" grade &
grade_build=$!
wait $reference_build
reference_status=$?
wait $grade_build
grade_status=$?
[ $reference_status -eq 0 ] || fail "build of $reference failed, see $work/reference/build.log"
[ $grade_status -eq 0 ] || fail "build of $grade failed, see $work/grade/build.log"
for name in reference grade; do
    [ -x "$work/$name/verilator/colorsep_tb" ] || fail "no bench binary in $work/$name"
done
echo "builds took $(( $(date +%s) - start )) s"

# One run of one tree
# The bench reads its test cases from tests/ of the tree, so it runs in the tree.
run_one() {
    local name=$1
    local tree=$2
    local index=$3
    local run=$4
    local log="$work/$name/run_$index.log"
    # shellcheck disable=SC2086
    (cd "$tree" && timeout $run_seconds "$work/$name/verilator/colorsep_tb" $run $period \
        +port_trace="$work/$name/run_$index.trace") > "$log" 2>&1
    echo $? > "$work/$name/run_$index.status"
}
export -f run_one
export work period run_seconds

start=$(date +%s)
for index in "${!runs[@]}"; do
    printf '%s\0%s\0%s\0%s\0' reference "$reference" "$index" "${runs[$index]}"
    printf '%s\0%s\0%s\0%s\0' grade "$grade" "$index" "${runs[$index]}"
done | xargs -0 -n 4 -P $jobs bash -c 'run_one "$@"' run_one
echo "runs took $(( $(date +%s) - start )) s"

# Verdicts
# A run is compared whenever both traces exist, so that a run that fails the bench also shows
# where its ports first differ.
failed=0
cycles=0
for index in "${!runs[@]}"; do
    run=${runs[$index]}
    problems=()
    traces=1
    for name in reference grade; do
        log="$work/$name/run_$index.log"
        trace="$work/$name/run_$index.trace"
        status=$(cat "$work/$name/run_$index.status" 2>/dev/null || echo missing)
        last=$(grep -v '^- ' "$log" 2>/dev/null | tail -1)
        if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"; then
            problems+=("$name run did not end with BENCH PASS (exit $status, see $log)")
        fi
        if [ ! -s "$trace" ]; then
            problems+=("$name trace missing or empty ($trace)")
            traces=0
        fi
    done
    if [ $traces -eq 1 ]; then
        reference_trace="$work/reference/run_$index.trace"
        grade_trace="$work/grade/run_$index.trace"
        difference=$(cmp "$reference_trace" "$grade_trace" 2>&1)
        if [ -n "$difference" ]; then
            number=$(echo "$difference" | grep -o 'line [0-9]*' | grep -o '[0-9]*')
            if echo "$difference" | grep -q 'EOF on'; then
                shorter=$(echo "$difference" | grep -o 'EOF on [^ ]*' | cut -c 8-)
                problems+=("traces differ: $shorter ends after line ${number:-0}")
            else
                problems+=("traces differ first at line $number: reference '$(sed -n "${number}p" "$reference_trace")', grade '$(sed -n "${number}p" "$grade_trace")'")
            fi
        fi
    fi
    if [ ${#problems[@]} -ne 0 ]; then
        printf '%-48s FAIL\n' "$run"
        printf '    %s\n' "${problems[@]}"
        failed=$((failed + 1))
    else
        edges=$(wc -l < "$work/grade/run_$index.trace")
        printf '%-48s equal, %d edges\n' "$run" "$edges"
        cycles=$((cycles + edges))
    fi
done

if [ $failed -ne 0 ]; then
    echo "COMPARE FAIL: $failed of ${#runs[@]} runs"
    exit 1
fi
echo "COMPARE PASS: ${#runs[@]} runs, $cycles cycles equal"
