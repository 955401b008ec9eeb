#!/usr/bin/env bash
# Runs the testbench of one source tree from given memory start states against an expected outcome
# Usage: tests/unwritten/run.sh SRC WORK pass|fail PERIOD_NS STARTS RUN...|@design
# STARTS is a comma list of zero, ones and randomN. With pass, every run must pass from every
# start; with fail, at least one must end in a bench failure. Exit 1 when the outcome differs,
# 2 when the check cannot run.

set -u

if [ $# -lt 6 ]; then
    echo "usage: $0 SRC WORK pass|fail PERIOD_NS STARTS RUN..."
    exit 2
fi

source_tree=$1
work=$2
expect=$3
period=$4
starts=$5
shift 5
runs=("$@")
jobs=4
run_seconds=600

error() {
    echo "UNWRITTEN CHECK ERROR: $*"
    exit 2
}

case $expect in
    pass | fail) ;;
    *) error "expected outcome '$expect' is neither pass nor fail" ;;
esac
command -v verilator > /dev/null || error "verilator not found"
source_tree=$(cd "$source_tree" 2>/dev/null && pwd) || error "no source tree $1"
[ -f "$source_tree/tb/colorsep_tb.f" ] || error "no tb/colorsep_tb.f in $source_tree"
case $work in
    "" | / | .) error "work folder '$work' is not a folder of its own" ;;
esac
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Build
# Every variable without an initial value, the memories' arrays among them, takes the start
# state that the run asks for, as in a gate-level run.
(cd "$source_tree" && verilator --binary --timing -j $jobs --build-jobs $jobs --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module colorsep_tb -f tb/colorsep_tb.f --Mdir "$work/verilator" -o colorsep_tb) \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; error "build failed, see $work/build.log"; }

# Runs
start_arguments() {
    case $1 in
        zero) echo "+verilator+rand+reset+0" ;;
        ones) echo "+verilator+rand+reset+1" ;;
        random[0-9]*) echo "+verilator+rand+reset+2 +verilator+seed+${1#random}" ;;
        *) return 1 ;;
    esac
}

# Runs start in the source tree, whose tests/cases the case runs read.
one_run() {
    local run=$1
    local start=$2
    local log=$3
    # shellcheck disable=SC2046,SC2086
    cd "$source_tree" && timeout $run_seconds "$work/verilator/colorsep_tb" $run +period_ns=$period $(start_arguments "$start") \
        > "$log" 2>&1
    echo $? > "$log.status"
}

# A single run of @design stands for every run in the tree's design.json.
if [ ${#runs[@]} -eq 1 ] && [ "${runs[0]}" = @design ]; then
    mapfile -t runs < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))
' "$source_tree/design.json") || error "no runs read from $source_tree/design.json"
fi

names=()
IFS=',' read -r -a start_list <<< "$starts"
[ ${#start_list[@]} -gt 0 ] || error "no start states"
[ ${#runs[@]} -gt 0 ] || error "no runs"
for start in "${start_list[@]}"; do
    start_arguments "$start" > /dev/null || error "unknown start state '$start'"
done
for run in "${runs[@]}"; do
    for start in "${start_list[@]}"; do
        name="$(echo "$run" | sed 's/^+//; s/ +/,/g').$start"
        names+=("$name")
        one_run "$run" "$start" "$work/$name.log" &
        while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
            wait -n
        done
    done
done
wait

# Outcome of each run
passed=0
failed=0
for name in "${names[@]}"; do
    log="$work/$name.log"
    [ -f "$log.status" ] || error "run $name left no status"
    status=$(cat "$log.status")
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        passed=$((passed + 1))
        printf '%-48s PASS\n' "$name"
    elif grep -q 'BENCH FAIL:' "$log" && [ "$status" -ne 124 ]; then
        failed=$((failed + 1))
        printf '%-48s FAIL\n' "$name"
        grep -m 2 'BENCH FAIL:' "$log" | cut -c1-220 | sed 's/^/    /'
    else
        error "run $name ended without a verdict (exit $status), see $log"
    fi
done

echo "$passed passed, $failed failed at $period ns from $starts"
if { [ "$expect" = pass ] && [ $failed -eq 0 ]; } || { [ "$expect" = fail ] && [ $failed -gt 0 ]; }; then
    echo "UNWRITTEN CHECK PASS: the bench ${expect}ed as expected on $source_tree"
    exit 0
fi
echo "UNWRITTEN CHECK FAIL: expected the bench to $expect on $source_tree"
exit 1
