#!/bin/bash
# Result-by-result comparison of the metal-only revision, with LOCK clear, with the channel protection revision
set -euo pipefail

fail() {
    echo "compare: FAIL: $*" >&2
    exit 1
}

least_results=400

# Both traces must hold the workload's results, in the same cycles and with the same data.
compare_traces() {
    local reference=$1
    local revision=$2
    local file
    local lines
    for file in "$reference" "$revision"; do
        test -e "$file" || fail "$file is missing"
        test -s "$file" || fail "$file is empty"
        if grep -qvE '^result [0-9]+ [0-9a-f]{16}$' "$file"; then
            fail "$file holds a line that is not a result: $(grep -m 1 -vE '^result [0-9]+ [0-9a-f]{16}$' "$file")"
        fi
        lines=$(wc -l < "$file")
        test "$lines" -ge $least_results || fail "$file holds $lines results, fewer than $least_results"
    done
    if ! cmp -s "$reference" "$revision"; then
        diff "$reference" "$revision" | head -n 6 >&2 || true
        fail "the results differ ($(cmp "$reference" "$revision" 2>&1 | head -n 1 || true))"
    fi
    echo "compare: $(wc -l < "$reference") results agree in data and cycle"
}

# LOCK stays clear when no CTRL write that ended OKAY set bit 1.
check_lock_clear() {
    local log=$1
    local writes
    local data
    writes=$(grep -E '^bus [0-9.]+-[0-9.]+ ns: write 0x4000 size 2 data 0x[0-9a-f]{8} OKAY$' "$log" || true)
    test -n "$writes" || fail "$log shows no CTRL write, so the bus trace was not read"
    while read -r data; do
        if (( (16#$data >> 1) & 1 )); then
            fail "the revision's workload wrote CTRL = 0x$data, which sets LOCK"
        fi
    done < <(echo "$writes" | sed -E 's/.* data 0x([0-9a-f]{8}) OKAY$/\1/')
    echo "compare: the revision's workload wrote CTRL $(echo "$writes" | wc -l) times, LOCK clear in each"
}

# A comparison of two traces alone, or a check of one log, without the runs
if [ "${1:-}" = "--traces" ]; then
    [ $# -eq 3 ] || fail "usage: $0 --traces REFERENCE_TRACE REVISION_TRACE"
    compare_traces "$2" "$3"
    echo "compare: PASS"
    exit 0
fi
if [ "${1:-}" = "--lock" ]; then
    [ $# -eq 2 ] || fail "usage: $0 --lock REVISION_LOG"
    check_lock_clear "$2"
    echo "compare: PASS"
    exit 0
fi

revision=${1:-build/metal/src}
reference=${2:-build/eco/src}
work=${COMPARE_DIR:-build/metal/compare}
seed=${COMPARE_SEED:-1}
run="+test=workload +seed=$seed +print_results +trace_bus"
log_name="test=workload,seed=$seed,print_results,trace_bus.log"

for root in "$reference" "$revision"; do
    for file in tb/run_bench.sh design.json; do
        test -s "$root/$file" || fail "$root/$file is missing, make eco_sources and make metal_sources build the copies"
    done
    grep -q 'print_results' "$root/tb/colorsep_tb.sv" || fail "the testbench in $root cannot print its results"
done
grep -q 'lock_runs' "$revision/tb/colorsep_tb.f" || fail "$revision holds no metal-only revision's testbench"
command -v verilator > /dev/null || fail "verilator is not on the path"

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Runs
# Each revision runs its own testbench, which checks the run as usual. The stimulus depends
# only on the seed, so the two runs see the same pixels and bus transfers.
for side in reference revision; do
    root=$reference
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
check_lock_clear "$work/revision/$log_name"
compare_traces "$work/reference.trace" "$work/revision.trace"
echo "compare: PASS, the metal-only revision with LOCK clear gives the channel protection revision's results over the workload"
