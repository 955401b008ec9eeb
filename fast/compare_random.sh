#!/usr/bin/env bash
# Runs two colorsep trees side by side under random pixel traffic, bus accesses and resets, and
# compares every output port on every clock edge
# Usage: fast/compare_random.sh REFERENCE_SRC GRADE_SRC WORK_DIR [PERIOD_NS]
# pix_clk runs at PERIOD_NS, the grade's 10.0 ns unless given.

set -u

if [ $# -ne 3 ] && [ $# -ne 4 ]; then
    echo "usage: $0 REFERENCE_SRC GRADE_SRC WORK_DIR [PERIOD_NS]"
    exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
bench="$here/compare_random_tb.sv"
reference=$(cd "$1" 2>/dev/null && pwd) || { echo "RANDOM COMPARE FAIL: no source tree $1"; exit 1; }
grade=$(cd "$2" 2>/dev/null && pwd) || { echo "RANDOM COMPARE FAIL: no source tree $2"; exit 1; }
work=$3
period=${4:-10.0}
seeds=(1 2 3 4 5 6 7 8)
cycles=400000
jobs=4
run_seconds=240
minimum_collisions=100

fail() {
    echo "RANDOM COMPARE FAIL: $*"
    exit 1
}

[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "period '$period' is not a number of ns"
command -v verilator > /dev/null || fail "verilator not found"
[ -f "$bench" ] || fail "no testbench $bench"
for tree in "$reference" "$grade"; do
    for file in rtl/colorsep.sv rtl/config_regs.sv rtl/cfg_cdc.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v; do
        [ -f "$tree/$file" ] || fail "no $file in $tree"
    done
done

case $work in
    "" | / | .) fail "work folder '$work' is not a folder of its own" ;;
esac
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Ports against the comparison
# Every output of colorsep in either tree must be compared, or a port could differ unseen.
compared=$(grep -o 'compare_port(clock, "[a-z_]*"' "$bench" | sed 's/.*"\(.*\)"/\1/' | sort)
[ -n "$compared" ] || fail "no compared ports found in $bench"
for tree in "$reference" "$grade"; do
    outputs=$(sed -n '/^module colorsep/,/^);/p' "$tree/rtl/colorsep.sv" | grep -o '^ *output .*' \
        | sed 's/ *\/\/.*//; s/,$//' | awk '{print $NF}' | sort)
    [ -n "$outputs" ] || fail "no output ports found in $tree/rtl/colorsep.sv"
    if [ "$outputs" != "$compared" ]; then
        fail "the compared ports ($(echo $compared)) are not the outputs of $tree/rtl/colorsep.sv ($(echo $outputs))"
    fi
done

# Copies with prefixed module names
# Both trees have modules of the same names, so each copy's declarations and instances take
# the tree's prefix. The cell and SRAM models go with each copy.
prefix_tree() {
    local tree=$1
    local prefix=$2
    local folder="$work/$prefix"
    local names
    local name
    mkdir -p "$folder"
    cp "$tree"/rtl/*.sv "$tree"/tb/models/*.v "$folder/" || return 1
    names=$(sed -n 's/^ *module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$folder"/*.sv "$folder"/*.v | sort -u)
    [ -n "$names" ] || return 1
    for name in $names; do
        sed -i -E "s/^( *)module $name\b/\1module ${prefix}_$name/; s/^( *)$name( +(#|[A-Za-z_][A-Za-z0-9_]* *\())/\1${prefix}_$name\2/" \
            "$folder"/*.sv "$folder"/*.v
    done
    # Every declaration must now carry the prefix
    if grep -h '^ *module ' "$folder"/*.sv "$folder"/*.v | grep -v "^ *module ${prefix}_" > /dev/null; then
        return 1
    fi
    echo "$names" | wc -l
}
reference_modules=$(prefix_tree "$reference" reference) || fail "could not prefix the modules of $reference"
grade_modules=$(prefix_tree "$grade" grade) || fail "could not prefix the modules of $grade"
echo "modules prefixed: $reference_modules of the reference, $grade_modules of the grade"

# Collisions
# They are counted in the second tree's configuration registers, from the grade's deferred
# start where it has one and else from the metal-only revision's wait for an empty pipeline.
collision_count=()
if ! grep -qw go_due "$grade/rtl/config_regs.sv"; then
    collision_count=(-DACCESS_WAITS_FOR_PIPE)
    echo "collisions counted from the access's wait for an empty pipeline"
fi

# Build
start=$(date +%s)
(cd "$work" && verilator --binary --timing --assert -j $jobs --build-jobs $jobs \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY "${collision_count[@]}" \
    --top-module compare_random_tb "$bench" reference/*.sv reference/*.v grade/*.sv grade/*.v \
    --Mdir verilator -o compare_random_tb) > "$work/build.log" 2>&1 \
    || fail "build failed, see $work/build.log"
[ -x "$work/verilator/compare_random_tb" ] || fail "no testbench binary in $work/verilator"
echo "build took $(( $(date +%s) - start )) s"

# Seeds
run_seed() {
    local seed=$1
    timeout $run_seconds "$work/verilator/compare_random_tb" +seed=$seed +cycles=$cycles \
        +period_ns=$period > "$work/seed_$seed.log" 2>&1
    echo $? > "$work/seed_$seed.status"
}
export -f run_seed
export work cycles period run_seconds

start=$(date +%s)
printf '%s\n' "${seeds[@]}" | xargs -n 1 -P $jobs bash -c 'run_seed "$@"' run_seed
echo "runs took $(( $(date +%s) - start )) s"

# Verdicts
# A seed passes only if it ran to its end with every port equal and no assertion failed.
failed=0
edges=0
collisions=0
for seed in "${seeds[@]}"; do
    log="$work/seed_$seed.log"
    status=$(cat "$work/seed_$seed.status" 2>/dev/null || echo missing)
    last=$(grep -v '^- ' "$log" 2>/dev/null | tail -1)
    summary=$(grep "^seed $seed: [0-9]* pix_clk and [0-9]* hclk edges equal, [0-9]* collisions" "$log")
    if [ "$status" = 0 ] && [ "$last" = "RANDOM SEED PASS" ] && [ -n "$summary" ] \
        && ! grep -q 'RANDOM COMPARE FAIL\|%Error\|Assertion failed' "$log"; then
        pixel_edges=$(echo "$summary" | sed 's/^seed [0-9]*: \([0-9]*\) pix_clk.*/\1/')
        fabric_edges=$(echo "$summary" | sed 's/.* and \([0-9]*\) hclk edges.*/\1/')
        seed_collisions=$(echo "$summary" | sed 's/.* equal, \([0-9]*\) collisions.*/\1/')
        grep "^seed $seed:" "$log"
        edges=$((edges + pixel_edges + fabric_edges))
        collisions=$((collisions + seed_collisions))
    else
        echo "seed $seed FAIL (exit $status, see $log)"
        grep -m 4 'RANDOM COMPARE FAIL\|%Error\|Assertion failed' "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "RANDOM COMPARE FAIL: $failed of ${#seeds[@]} seeds"
    exit 1
fi
if [ $collisions -lt $minimum_collisions ]; then
    echo "RANDOM COMPARE FAIL: only $collisions collisions over ${#seeds[@]} seeds, at least $minimum_collisions needed"
    exit 1
fi
echo "RANDOM COMPARE PASS: ${#seeds[@]} seeds, $edges cycles equal, $collisions collisions"
