#!/usr/bin/env bash
# Moves one stage of the pixel pipeline by a cycle in a copy of the grade's sources and requires
# the port comparison to find a difference in the traces
# Usage: fast/compare_selftest.sh GRADE_SRC WORK_DIR

set -u

if [ $# -ne 2 ]; then
    echo "usage: $0 GRADE_SRC WORK_DIR"
    exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
grade=$1
work=$2

fail() {
    echo "COMPARE SELFTEST FAIL: $*"
    exit 1
}

[ -f "$grade/rtl/weight_gen.sv" ] || fail "no rtl/weight_gen.sv in $grade"
rm -rf "$work"
mkdir -p "$work"
cp -r "$grade" "$work/late_stage"

# Stage 2 of the weight generator loads one cycle late
# Its clock gate takes the enable of stage 3, so stage 3 takes the products of the pixel before.
file="$work/late_stage/rtl/weight_gen.sv"
sed -i 's/\(\.enable *\)(stage_valid\[4\])/\1(stage_valid[5])/' "$file"
changed=$(diff "$grade/rtl/weight_gen.sv" "$file" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "the stage change applied to $changed lines of weight_gen.sv, not one"
diff "$grade/rtl/weight_gen.sv" "$file" | sed 's/^/    /'

"$here/compare.sh" "$grade" "$work/late_stage" "$work/compare" > "$work/compare.log" 2>&1
status=$?
grep 'FAIL\|traces differ\|did not end' "$work/compare.log" | head -12
if grep -q 'COMPARE FAIL: build\|COMPARE FAIL: no\|COMPARE FAIL: the tracer' "$work/compare.log"; then
    fail "the comparison did not get as far as the runs"
fi
[ $status -eq 1 ] || fail "the comparison gave exit $status on the moved stage"
grep -q '^    traces differ first at line' "$work/compare.log" \
    || fail "the comparison failed, but not on a difference of the traces"
echo "COMPARE SELFTEST PASS: the comparison fails on a trace difference with stage 2 of the weight generator one cycle late"
