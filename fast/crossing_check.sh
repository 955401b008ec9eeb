#!/usr/bin/env bash
# Runs the crossing's unit testbench on the grade's cfg_cdc at several phases and seeds, then on
# a copy that samples the held values one cycle early, which the held-value assertion must catch
# Usage: fast/crossing_check.sh GRADE_SRC WORK_DIR [COMPARE_WORK_DIR]

set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 GRADE_SRC WORK_DIR [COMPARE_WORK_DIR]"
    exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
bench="$here/crossing_tb.sv"
grade=$1
work=$2
compare_work=${3:-}
phases=(0.0 0.5 2.5 5.0 7.5 9.5)
seeds=(1 2 3)

fail() {
    echo "CROSSING CHECK FAIL: $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$bench" ] || fail "no $bench"
for file in rtl/cfg_cdc.sv rtl/sync_2ff.sv; do
    [ -f "$grade/$file" ] || fail "no $file in $grade"
done
rm -rf "$work"
mkdir -p "$work/grade" "$work/early"
cp "$grade/rtl/cfg_cdc.sv" "$grade/rtl/sync_2ff.sv" "$work/grade/"

# Held-value assertion
# It is the one assertion on pix_clk; its message must name one of its lines.
assertion_lines() {
    awk '
        /assert property \(@\(posedge pix_clk\)/ { first = NR; count++ }
        first && !last && /;/ { last = NR }
        END { if (count == 1) print first, last; else print "" }
    ' "$1"
}
read -r first_line last_line <<< "$(assertion_lines "$work/grade/cfg_cdc.sv")"
[ -n "${first_line:-}" ] || fail "cfg_cdc.sv has not exactly one assertion on pix_clk"
echo "held-value assertion at cfg_cdc.sv lines $first_line to $last_line"

# Copy that samples one cycle early
cp "$work/grade/sync_2ff.sv" "$work/early/"
sed 's/assign linked = request_sync & fabric_up_sync;/assign linked = u_request_sync.stage1 \& fabric_up_sync;/' \
    "$work/grade/cfg_cdc.sv" > "$work/early/cfg_cdc.sv"
changed=$(diff "$work/grade/cfg_cdc.sv" "$work/early/cfg_cdc.sv" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "the early copy changed $changed lines of cfg_cdc.sv, not one"
read -r early_first early_last <<< "$(assertion_lines "$work/early/cfg_cdc.sv")"
[ "$early_first" = "$first_line" ] || fail "the early copy moved the assertion"

# Builds
build() {
    local name=$1
    (cd "$work/$name" && verilator --binary --timing --assert -j 2 --build-jobs 2 \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module crossing_tb "$bench" sync_2ff.sv cfg_cdc.sv \
        --Mdir verilator -o crossing_tb) > "$work/$name/build.log" 2>&1
}
build grade &
grade_build=$!
build early &
early_build=$!
wait $grade_build || fail "build of the grade's crossing failed, see $work/grade/build.log"
wait $early_build || fail "build of the early copy failed, see $work/early/build.log"

# Grade's crossing
failed=0
for phase in "${phases[@]}"; do
    for seed in "${seeds[@]}"; do
        log="$work/grade/phase_${phase}_seed_$seed.log"
        timeout 60 "$work/grade/verilator/crossing_tb" +phase_ns=$phase +seed=$seed > "$log" 2>&1
        status=$?
        if [ $status -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -1)" = "CROSSING PASS" ] && ! grep -q '%Error\|Assertion failed\|CROSSING FAIL' "$log"; then
            printf 'grade phase %-4s seed %s  PASS  %s\n' "$phase" "$seed" "$(grep '^accesses' "$log")"
        else
            printf 'grade phase %-4s seed %s  FAIL  exit %s, see %s\n' "$phase" "$seed" "$status" "$log"
            grep -m 3 '%Error\|CROSSING FAIL' "$log" | sed 's/^/    /'
            failed=$((failed + 1))
        fi
    done
done

# Early copy
# Every phase must stop on the held-value assertion.
for phase in "${phases[@]}"; do
    log="$work/early/phase_${phase}.log"
    timeout 60 "$work/early/verilator/crossing_tb" +phase_ns=$phase +seed=1 > "$log" 2>&1
    status=$?
    message=$(grep -m 1 'Assertion failed' "$log")
    line=$(echo "$message" | sed -n 's/.*cfg_cdc\.sv:\([0-9]*\):.*/\1/p')
    if [ $status -ne 0 ] && [ -n "$line" ] && [ "$line" -ge "$first_line" ] && [ "$line" -le "$last_line" ]; then
        printf 'early phase %-4s  caught  %s\n' "$phase" "$message"
    else
        printf 'early phase %-4s  NOT CAUGHT  exit %s, see %s\n' "$phase" "$status" "$log"
        grep -m 3 '%Error\|CROSSING' "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

# Bench runs of the port comparison
if [ -n "$compare_work" ]; then
    logs=("$compare_work"/grade/run_*.log)
    [ -f "${logs[0]}" ] || fail "no logs of the grade's runs in $compare_work/grade"
    found=$(grep -l 'Assertion failed.*cfg_cdc\|cfg_cdc.*Assertion failed' "${logs[@]}")
    if [ -n "$found" ]; then
        echo "a cfg_cdc assertion failed in the bench runs:"
        grep -h -m 1 'Assertion failed' $found | sed 's/^/    /'
        failed=$((failed + 1))
    else
        echo "bench runs: ${#logs[@]} logs of the grade, no failed cfg_cdc assertion"
    fi
fi

[ $failed -eq 0 ] || fail "$failed checks failed"
echo "CROSSING CHECK PASS"
