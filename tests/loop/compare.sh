#!/bin/bash
# Cycle-by-cycle comparison of the divide step against its reference revision
set -euo pipefail

divider=${1:-rtl/limit_divider.sv}
reference=tests/reference/limit_divider_first.sv
work=${LOOP_DIR:-build/loop}
jobs=${LOOP_JOBS:-4}
seed=${LOOP_SEED:-7}
case_file=tests/cases/full_grid.hex
least_cycles=8192

fail() {
    echo "loop: FAIL: $*" >&2
    exit 1
}

for file in "$divider" "$reference" "$case_file" tests/loop/loop_tb.sv design.json; do
    test -s "$file" || fail "$file is missing"
done
command -v verilator > /dev/null || fail "verilator is not on the path"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
case " $rtl " in
    *" rtl/limit_divider.sv "*) ;;
    *) fail "design.json does not list rtl/limit_divider.sv" ;;
esac

rm -rf "$work"
mkdir -p "$work"

# Builds
# Both builds take the same files but for the divider, and both runs start from the same
# random state, so the traces can differ only through the divider.
for revision in restructured reference; do
    source=$divider
    if [ $revision = reference ]; then
        source=$reference
    fi
    files=${rtl/rtl\/limit_divider.sv/$source}
    echo "loop: building the $revision revision with $source"
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        --timescale 1ps/1ps --x-assign unique --x-initial unique \
        --top-module loop_tb -Mdir "$work/$revision" -o loop_tb \
        tb/models/*.v $files tests/loop/loop_tb.sv > "$work/$revision.build.log" 2>&1 \
        || fail "the $revision revision does not build, see $work/$revision.build.log"
done

# Runs
for revision in restructured reference; do
    echo "loop: running the $revision revision"
    "$work/$revision/loop_tb" +case=$case_file +verilator+rand+reset+2 +verilator+seed+$seed \
        > "$work/$revision.log" 2>&1 || fail "the $revision run failed, see $work/$revision.log"
    grep -q '^loop: .* scaled$' "$work/$revision.log" || fail "the $revision run did not finish"
    grep -E '^[0-9]+ ' "$work/$revision.log" > "$work/$revision.trace" || true
    lines=$(wc -l < "$work/$revision.trace")
    test "$lines" -ge $least_cycles || fail "the $revision trace has $lines cycles, fewer than $least_cycles"
done

# Comparison
restructured_lines=$(wc -l < "$work/restructured.trace")
reference_lines=$(wc -l < "$work/reference.trace")
if ! cmp -s "$work/restructured.trace" "$work/reference.trace"; then
    diff "$work/reference.trace" "$work/restructured.trace" | head -n 6 >&2 || true
    first=$(cmp "$work/restructured.trace" "$work/reference.trace" 2>&1 | head -n 1 || true)
    fail "the traces differ ($first; $restructured_lines and $reference_lines cycles)"
fi

summary=$(grep '^loop: .* scaled$' "$work/restructured.log")
pixels=$(echo "$summary" | sed -E 's/.* ([0-9]+) delivered.*/\1/')
scaled=$(echo "$summary" | sed -E 's/.* ([0-9]+) scaled$/\1/')
test $((2 * scaled)) -gt "$pixels" || fail "only $scaled of $pixels pixels were scaled"

echo "loop: $restructured_lines cycles compared, $scaled of $pixels pixels scaled"
echo "loop: PASS, the two revisions agree on every port in every cycle"
