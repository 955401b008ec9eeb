#!/bin/bash
# Result-by-result comparison of the channel protection revision, at PROTECT's reset value, with the base
set -euo pipefail

fail() {
    echo "compare: FAIL: $*" >&2
    exit 1
}

least_results=400

# Both traces must hold the workload's results, in the same cycles and with the same data.
compare_traces() {
    local base=$1
    local revision=$2
    local file
    local lines
    for file in "$base" "$revision"; do
        test -e "$file" || fail "$file is missing"
        test -s "$file" || fail "$file is empty"
        if grep -qvE '^result [0-9]+ [0-9a-f]{16}$' "$file"; then
            fail "$file holds a line that is not a result: $(grep -m 1 -vE '^result [0-9]+ [0-9a-f]{16}$' "$file")"
        fi
        lines=$(wc -l < "$file")
        test "$lines" -ge $least_results || fail "$file holds $lines results, fewer than $least_results"
    done
    if ! cmp -s "$base" "$revision"; then
        diff "$base" "$revision" | head -n 6 >&2 || true
        fail "the results differ ($(cmp "$base" "$revision" 2>&1 | head -n 1 || true))"
    fi
    echo "compare: $(wc -l < "$base") results agree in data and cycle"
}

# A comparison of two traces alone, without the runs
if [ "${1:-}" = "--traces" ]; then
    [ $# -eq 3 ] || fail "usage: $0 --traces BASE_TRACE REVISION_TRACE"
    compare_traces "$2" "$3"
    echo "compare: PASS"
    exit 0
fi

revision=${1:-build/eco/src}
work=${COMPARE_DIR:-build/eco/compare}
seed=${COMPARE_SEED:-1}
run="+test=workload +seed=$seed +print_results"
log_name="test=workload,seed=$seed,print_results.log"

for file in tb/run_bench.sh "$revision/tb/run_bench.sh" "$revision/design.json"; do
    test -s "$file" || fail "$file is missing, make eco_sources builds the revision's copy"
done
command -v verilator > /dev/null || fail "verilator is not on the path"
grep -q 'print_results' "$revision/tb/colorsep_tb.sv" || fail "the revision's testbench cannot print its results"

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Runs
# Each revision runs its own testbench, which checks the run as usual. The stimulus depends
# only on the seed, so the two runs see the same pixels and bus transfers.
for side in base revision; do
    root=.
    if [ $side = revision ]; then
        root=$revision
    fi
    echo "compare: running the workload on the $side from $root"
    (cd "$root" && BENCH_WORK="$work/$side" bash tb/run_bench.sh "$run") > "$work/$side.summary" 2>&1 \
        || fail "the $side run did not pass, see $work/$side.summary and $work/$side/$log_name"
    test -s "$work/$side/$log_name" || fail "the $side run left no log at $work/$side/$log_name"
    grep -E '^result ' "$work/$side/$log_name" > "$work/$side.trace" || true
done

# Comparison
compare_traces "$work/base.trace" "$work/revision.trace"
echo "compare: PASS, the revision at PROTECT's reset value gives the base's results over the workload"
