#!/usr/bin/env bash
# Requires a port comparison to fail on a copy of the stepping whose bank 0 port 1 clock gate
# takes its enable one cycle late
# Usage: lp/compare_selftest.sh bench|random LP_SRC WORK_DIR

set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 bench|random LP_SRC WORK_DIR"
    exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
comparison=$1
source=$2
work=$3
period=11.764

fail() {
    echo "COMPARE SELFTEST FAIL: $*"
    exit 1
}

case $comparison in
    bench)
        script="$here/../fast/compare.sh"
        prefix="COMPARE FAIL"
        difference='^    traces differ first at line'
        ;;
    random)
        script="$here/../fast/compare_random.sh"
        prefix="RANDOM COMPARE FAIL"
        difference='^    RANDOM COMPARE FAIL: seed [0-9]*, [a-z_]* edge at [0-9.]* ns, port '
        ;;
    *)
        fail "unknown comparison $comparison"
        ;;
esac
[ -f "$script" ] || fail "no comparison script $script"
case $work in
    "" | / | .) fail "work folder '$work' is not a folder of its own" ;;
esac
rm -rf "$work"
mkdir -p "$work"

bash "$here/enable_copy.sh" late_port1 "$source" "$work/late_port1" || fail "could not make the late copy"

# The untouched stepping is the reference here, so that only the late enable can differ.
bash "$script" "$source" "$work/late_port1" "$work/compare" $period > "$work/compare.log" 2>&1
status=$?
grep 'FAIL\|traces differ\|did not end' "$work/compare.log" | head -16
if grep -q "$prefix: build\|$prefix: no\|$prefix: the \|$prefix: could not\|$prefix: period" "$work/compare.log"; then
    fail "the $comparison comparison did not get as far as the runs"
fi
[ $status -eq 1 ] || fail "the $comparison comparison gave exit $status on the late enable"
grep -q "$difference" "$work/compare.log" \
    || fail "the $comparison comparison failed, but not on a port difference"
echo "COMPARE SELFTEST PASS: the $comparison comparison fails on a port difference with bank 0's port 1 clock enable one cycle late"
