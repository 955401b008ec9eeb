#!/usr/bin/env bash
# Runs the locked bench on the stepping with the macro clock assertion of table_bank
# Usage: lp/gate_assertion.sh check|selftest LP_SRC WORK_DIR

set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 check|selftest LP_SRC WORK_DIR"
    exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
mode=$1
source=$(cd "$2" 2>/dev/null && pwd) || { echo "GATE ASSERTION FAIL: no source tree $2"; exit 1; }
work=$3
period=+period_ns=11.764
jobs=4
run_seconds=120
selftest_runs=("+test=backpressure" "+test=config")

fail() {
    echo "GATE ASSERTION FAIL: $*"
    exit 1
}

case $mode in
    check | selftest) ;;
    *) fail "unknown mode $mode" ;;
esac
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
for file in tb/colorsep_tb.f design.json rtl/table_bank.sv; do
    [ -f "$source/$file" ] || fail "no $file in $source"
done
case $work in
    "" | / | .) fail "work folder '$work' is not a folder of its own" ;;
esac
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Line of the gate assertion in a tree's table_bank, which its failure message names
assertion_line() {
    grep -n '^ *assert property (@(clk)' "$1/rtl/table_bank.sv" | cut -d: -f1
}

line=$(assertion_line "$source")
[ -n "$line" ] || fail "no gate assertion (assert property (@(clk) ...) in $source/rtl/table_bank.sv"
grep -q 'clk_sram0 === clk_sram1' "$source/rtl/table_bank.sv" \
    || fail "the assertion in $source/rtl/table_bank.sv does not compare the two clock pins"

# Build
# As the sign-off bench is built, with unknown start values taken from +verilator+rand+reset.
build() {
    local tree=$1
    local name=$2
    mkdir -p "$work/$name"
    (cd "$tree" && verilator --binary --timing -j $jobs --build-jobs $jobs \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --x-initial unique --x-assign unique \
        --top-module colorsep_tb -f tb/colorsep_tb.f \
        --Mdir "$work/$name/verilator" -o colorsep_tb) > "$work/$name/build.log" 2>&1 \
        || fail "build of $tree failed, see $work/$name/build.log"
    [ -x "$work/$name/verilator/colorsep_tb" ] || fail "no bench binary in $work/$name"
}

# One run: NAME TREE INDEX START PLUSARGS, START one of zeros, ones and random
run_one() {
    local name=$1
    local tree=$2
    local index=$3
    local start=$4
    local run=$5
    local log="$work/$name/run_${index}_$start.log"
    local starts
    case $start in
        zeros) starts="+verilator+rand+reset+0" ;;
        ones) starts="+verilator+rand+reset+1" ;;
        random) starts="+verilator+rand+reset+2 +verilator+seed+1" ;;
    esac
    # shellcheck disable=SC2086
    (cd "$tree" && timeout $run_seconds "$work/$name/verilator/colorsep_tb" $starts $run $period) > "$log" 2>&1
    echo $? > "$log.status"
}
export -f run_one
export work period run_seconds

# Verdict of one run: pass, gate (the gate assertion failed) or fail
verdict() {
    local log=$1
    local gate_line=$2
    local status
    local last
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    last=$(grep -v '^- ' "$log" 2>/dev/null | tail -1)
    if grep -q "table_bank.sv:$gate_line: Assertion failed in [A-Za-z0-9_.]*\[[0-9]\]\.u_bank" "$log"; then
        echo gate
    elif [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        echo pass
    else
        echo fail
    fi
}

# Check
# Every run of the bench from zeros, all ones and a random start
start_time=$(date +%s)
if [ $mode = check ]; then
    mapfile -t runs < <(python3 -c '
import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run)
' "$source/design.json")
    [ ${#runs[@]} -gt 0 ] || fail "no runs in $source/design.json"
    build "$source" stepping
    for index in "${!runs[@]}"; do
        for start in zeros ones random; do
            printf '%s\0%s\0%s\0%s\0%s\0' stepping "$source" "$index" "$start" "${runs[$index]}"
        done
    done | xargs -0 -n 5 -P $jobs bash -c 'run_one "$@"' run_one

    failed=0
    for index in "${!runs[@]}"; do
        for start in zeros ones random; do
            log="$work/stepping/run_${index}_$start.log"
            result=$(verdict "$log" "$line")
            printf '%-48s %-7s %s\n' "${runs[$index]}" "$start" "$result"
            if [ "$result" != pass ]; then
                grep -m 3 'BENCH FAIL\|%Error\|Assertion failed' "$log" | sed 's/^/    /'
                failed=$((failed + 1))
            fi
        done
    done
    echo "took $(( $(date +%s) - start_time )) s"
    total=$(( ${#runs[@]} * 3 ))
    [ $failed -eq 0 ] || fail "$failed of $total runs"
    echo "GATE ASSERTION PASS: $total runs (${#runs[@]} from each of three starts) with the assertion at table_bank.sv:$line"
    exit 0
fi

# Self-test
# Two runs must pass on the stepping and fail on the gate assertion with bank 0's enable held
# high and with each port 1 gate on its own select. The copies are made first, so that a
# change that no longer applies stops the test early.
bash "$here/enable_copy.sh" held_open "$source" "$work/held_open/src" > "$work/held_open.copy.log" \
    || fail "could not make the held_open copy, see $work/held_open.copy.log"
bash "$here/enable_copy.sh" port_select "$source" "$work/port_select/src" > "$work/port_select.copy.log" \
    || fail "could not make the port_select copy, see $work/port_select.copy.log"
build "$source" stepping
build "$work/held_open/src" held_open
build "$work/port_select/src" port_select
for name in stepping held_open port_select; do
    tree=$source
    [ $name = stepping ] || tree="$work/$name/src"
    for index in "${!selftest_runs[@]}"; do
        printf '%s\0%s\0%s\0%s\0%s\0' "$name" "$tree" "$index" zeros "${selftest_runs[$index]}"
    done
done | xargs -0 -n 5 -P $jobs bash -c 'run_one "$@"' run_one

failed=0
for name in stepping held_open port_select; do
    tree=$source
    expected=pass
    if [ $name != stepping ]; then
        tree="$work/$name/src"
        expected=gate
    fi
    gate_line=$(assertion_line "$tree")
    for index in "${!selftest_runs[@]}"; do
        log="$work/$name/run_${index}_zeros.log"
        result=$(verdict "$log" "$gate_line")
        printf '%-12s %-24s %-5s expected %s\n' "$name" "${selftest_runs[$index]}" "$result" "$expected"
        grep -m 1 'BENCH FAIL\|Assertion failed' "$log" | sed 's/^/    /'
        [ "$result" = "$expected" ] || failed=$((failed + 1))
    done
done
echo "took $(( $(date +%s) - start_time )) s"
[ $failed -eq 0 ] || fail "$failed of $(( 3 * ${#selftest_runs[@]} )) runs did not end as expected"
echo "GATE ASSERTION SELFTEST PASS: the stepping passes, and the gate assertion fails with bank 0's enable held high and with port 1's gates on their own select"
