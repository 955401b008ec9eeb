#!/usr/bin/env bash
# Drops the pixel accept from the access start in a copy of the grade's sources and requires
# the random comparison to find a port difference
# Usage: fast/compare_random_selftest.sh GRADE_SRC WORK_DIR

set -u

if [ $# -ne 2 ]; then
    echo "usage: $0 GRADE_SRC WORK_DIR"
    exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
grade=$1
work=$2

fail() {
    echo "RANDOM COMPARE SELFTEST FAIL: $*"
    exit 1
}

[ -f "$grade/rtl/config_regs.sv" ] || fail "no rtl/config_regs.sv in $grade"
case $work in
    "" | / | .) fail "work folder '$work' is not a folder of its own" ;;
esac
rm -rf "$work"
mkdir -p "$work"
cp -r "$grade" "$work/start_with_accept"

# An access starts even in a cycle that accepts a pixel
# The copy starts a due access with the pixel that is accepted beside it.
file="$work/start_with_accept/rtl/config_regs.sv"
sed -i 's/^\( *assign go = go_due\) & ~accept;/\1;/' "$file"
changed=$(diff "$grade/rtl/config_regs.sv" "$file" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "the change applied to $changed lines of config_regs.sv, not one"
diff "$grade/rtl/config_regs.sv" "$file" | sed 's/^/    /'

# The untouched grade is the reference here, so that only the changed line can differ.
"$here/compare_random.sh" "$grade" "$work/start_with_accept" "$work/compare" > "$work/compare.log" 2>&1
status=$?
grep 'FAIL\|Assertion failed' "$work/compare.log" | head -20
if grep -q 'RANDOM COMPARE FAIL: build\|RANDOM COMPARE FAIL: no\|RANDOM COMPARE FAIL: the compared\|RANDOM COMPARE FAIL: could not' "$work/compare.log"; then
    fail "the comparison did not get as far as the runs"
fi
[ $status -eq 1 ] || fail "the comparison gave exit $status on the copy"
grep -q '^    RANDOM COMPARE FAIL: seed [0-9]*, [a-z_]* edge at [0-9.]* ns, port ' "$work/compare.log" \
    || fail "the comparison failed, but not on a port difference"
echo "RANDOM COMPARE SELFTEST PASS: the comparison fails on a port difference when an access starts beside an accepted pixel"
