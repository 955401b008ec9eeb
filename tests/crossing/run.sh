#!/usr/bin/env bash
# Runs the crossing's unit testbench with wire delays for one grade
# Usage: tests/crossing/run.sh delays|reset_length base|fast SOURCE_DIR WORK_DIR [SEED]
# SOURCE_DIR holds rtl/cfg_cdc.sv, rtl/sync_2ff.sv and rtl/reset_sync.sv of the grade.

set -u

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "usage: $0 delays|reset_length base|fast SOURCE_DIR WORK_DIR [SEED]"
    exit 2
fi

mode=$1
grade=$2
source_dir=$3
work=$4
seed=${5:-1}
jobs=4
run_seconds=60
build_seconds=900
began=$(date +%s)

case $mode in
    delays) label="CROSSING DELAYS" ;;
    reset_length) label="CROSSING RESET LENGTH" ;;
    *) echo "unknown mode '$mode'"; exit 2 ;;
esac

fail() {
    echo "$label FAIL: $*"
    exit 1
}

# Grade
case $grade in
    base)
        period=11.764
        handshake_bound=11.764
        held_bound=11.764
        define=""
        ;;
    fast)
        period=10.0
        handshake_bound=10.0
        held_bound=20.0
        define="-DFAST_GRADE"
        ;;
    *) fail "unknown grade '$grade'" ;;
esac
case $seed in
    '' | *[!0-9]*) fail "seed '$seed' is not a number" ;;
esac

# Tools and sources
for tool in verilator timeout awk sed diff xargs; do
    command -v $tool > /dev/null || fail "$tool not found"
done
here=$(cd "$(dirname "$0")" && pwd)
bench="$here/delay_tb.sv"
wrapper="$here/delay_sync.sv"
for file in "$bench" "$wrapper" "$source_dir/rtl/cfg_cdc.sv" "$source_dir/rtl/sync_2ff.sv" \
            "$source_dir/rtl/reset_sync.sv"; do
    [ -f "$file" ] || fail "no $file"
done
if grep -q 'cfg_done_accept' "$source_dir/rtl/cfg_cdc.sv"; then
    [ "$grade" = fast ] || fail "$source_dir/rtl/cfg_cdc.sv has the faster grade's ports"
else
    [ "$grade" = base ] || fail "$source_dir/rtl/cfg_cdc.sv lacks the faster grade's ports"
fi
case $work in
    "" | / | .) fail "work folder '$work' is not a folder of its own" ;;
esac
rm -rf "$work"
mkdir -p "$work/current" "$work/logs" || fail "cannot make $work"
work=$(cd "$work" && pwd)
cp "$source_dir/rtl/cfg_cdc.sv" "$source_dir/rtl/reset_sync.sv" "$work/current/"
echo "grade $grade, pixel period $period ns, bounds $handshake_bound ns (handshake) and $held_bound ns (held values), seed $seed"

# Real synchronizer flops under another name
sed 's/^module sync_2ff\b/module sync_2ff_core/' "$source_dir/rtl/sync_2ff.sv" > "$work/sync_2ff_core.sv"
renamed=$(diff "$source_dir/rtl/sync_2ff.sv" "$work/sync_2ff_core.sv" | grep -c '^>')
[ "$renamed" -eq 1 ] || fail "renaming sync_2ff changed $renamed lines, not one"

# Return-to-zero assertion
# The hclk assertion whose antecedent is the chain of $past(!request) terms; prints the lines
# of the assert, the first and the last antecedent line, and the window in edges.
return_assertion() {
    awk '
        after_assert && /^[[:space:]]*\(!request && \$past\(!request\)/ { first = NR; count++ }
        { after_assert = /assert property \(@\(posedge hclk\)/ }
        first && !last && /\|-> !acknowledge_sync\);/ { last = NR }
        first && NR >= first && (!last || NR <= last) { terms += gsub(/\$past\(!request/, "&") }
        END { if (count == 1 && last) print first - 1, first, last, terms + 1 }
    ' "$1"
}
read -r assert_line first_line last_line window <<< "$(return_assertion "$work/current/cfg_cdc.sv")"
[ -n "${window:-}" ] || fail "no single return-to-zero assertion found in cfg_cdc.sv"
echo "return-to-zero assertion at cfg_cdc.sv line $assert_line, window $window hclk edges"

# Builds
build() {
    local name=$1
    (cd "$work/$name" && timeout $build_seconds verilator --binary --timing --assert -j 2 --build-jobs 2 \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $define \
        --top-module crossing_delay_tb "$bench" "$wrapper" "$work/sync_2ff_core.sv" \
        reset_sync.sv cfg_cdc.sv --Mdir obj -o sim) > "$work/$name/build.log" 2>&1
}

# Runs
# Each line of a list is a run name, then the plusargs. Four simulations run at a time, each
# with its own time limit, and the exit code is the last line of the log.
run_list() {
    local name=$1
    local list=$2
    xargs -P $jobs -L 1 sh -c 'log=$0/$1.log; shift; timeout '$run_seconds' "$@" > "$log" 2>&1; echo "run exit $?" >> "$log"' \
        "$work/logs" < <(awk -v sim="$work/$name/obj/sim" '{ $1 = $1 " " sim; print }' "$list")
}

exit_code() {
    sed -n 's/^run exit \([0-9]*\)$/\1/p' "$1"
}

# Delays as given to a run: plusargs of the four synchronizers and the three held values
delay_args() {
    echo "+request_ns=$1 +acknowledge_ns=$2 +fabric_up_ns=$3 +pixel_up_ns=$4 +address_ns=$5 +write_data_ns=$6 +read_data_ns=$7"
}

# Checks that a log shows the delays that its run was given
delays_seen() {
    local log=$1
    shift
    local names=(u_request_sync u_acknowledge_sync u_fabric_up_sync u_pixel_up_sync)
    for i in 0 1 2 3; do
        grep -qx "wire delay ${names[$i]} $(printf '%.3f' "${@:$((i + 1)):1}") ns" "$log" || return 1
    done
    grep -qx "wire delay address and write $(printf '%.3f' "$5") ns, write data $(printf '%.3f' "$6") ns, read data $(printf '%.3f' "$7") ns" "$log"
}

# A run passed: exit 0, no simulator error or failed assertion, and the verdict line last
passed() {
    local log=$1
    [ "$(exit_code "$log.log")" = 0 ] || return 1
    grep -q '%Error\|%Fatal\|Assertion failed\|CROSSING FAIL' "$log.log" && return 1
    [ "$(grep -v '^- \|^run exit ' "$log.log" | tail -1)" = "CROSSING PASS" ]
}

at_bound() {
    awk -v bound="$1" 'BEGIN { printf "%.3f", bound - 0.05 }'
}

# Phase k of n over a pixel period, on an odd picosecond as the testbench puts hclk edges
phase_of() {
    awk -v k=$1 -v n=$2 -v p=$period 'BEGIN {
        ps = int((k + 0.5) * p * 1000 / n + 0.5)
        if (ps % 2 == 0) ps++
        printf "%.3f", ps / 1000
    }'
}

if [ "$mode" = delays ]; then
    # Four-edge copy of cfg_cdc
    # The antecedent goes back to the four terms of the earlier revision, and nothing else changes.
    [ "$window" -gt 4 ] || fail "the window of cfg_cdc.sv is $window edges, so a four-edge copy would test nothing"
    mkdir -p "$work/four_edge"
    cp "$work/current/reset_sync.sv" "$work/four_edge/"
    replacement='    (!request && $past(!request) && $past(!request, 2) && $past(!request, 3)) |-> !acknowledge_sync);'
    awk -v first=$first_line -v last=$last_line -v line="$replacement" \
        'NR == first { print line } NR < first || NR > last { print }' \
        "$work/current/cfg_cdc.sv" > "$work/four_edge/cfg_cdc.sv"
    if [ "$first_line" -eq "$last_line" ]; then
        header="${first_line}c${first_line}"
    else
        header="${first_line},${last_line}c${first_line}"
    fi
    {
        echo "$header"
        sed -n "${first_line},${last_line}p" "$work/current/cfg_cdc.sv" | sed 's/^/< /'
        echo "---"
        echo "> $replacement"
    } > "$work/four_edge/expected.diff"
    diff "$work/current/cfg_cdc.sv" "$work/four_edge/cfg_cdc.sv" > "$work/four_edge/actual.diff"
    cmp -s "$work/four_edge/expected.diff" "$work/four_edge/actual.diff" \
        || fail "the four-edge copy differs from cfg_cdc.sv in other lines, see $work/four_edge/actual.diff"
    read -r copy_assert _ _ copy_window <<< "$(return_assertion "$work/four_edge/cfg_cdc.sv")"
    [ "${copy_window:-}" = 4 ] && [ "$copy_assert" = "$assert_line" ] \
        || fail "the four-edge copy does not have a four-edge assertion at line $assert_line"
    echo "four-edge copy: lines $first_line to $last_line replaced by one line, window 4 hclk edges"

    build current &
    current_build=$!
    build four_edge &
    copy_build=$!
    wait $current_build || fail "build of the current cfg_cdc failed, see $work/current/build.log"
    wait $copy_build || fail "build of the four-edge copy failed, see $work/four_edge/build.log"

    # Run set
    # Sixteen clock phases over a pixel period. At each, every path at its bound less 0.05 ns,
    # every path without delay, and two draws in which each path takes no delay, its bound less
    # 0.05 ns or a value below the bound.
    phases=16
    handshake_top=$(at_bound $handshake_bound)
    held_top=$(at_bound $held_bound)
    : > "$work/runs.txt"
    for ((k = 0; k < phases; k++)); do
        phase=$(phase_of $k $phases)
        for set in bound zero mixed1 mixed2; do
            case $set in
                bound) delays="$handshake_top $handshake_top $handshake_top $handshake_top $held_top $held_top $held_top" ;;
                zero) delays="0.000 0.000 0.000 0.000 0.000 0.000 0.000" ;;
                *)
                    delays=$(awk -v s=$((seed * 10007 + k * 31 + ${set#mixed})) -v h=$handshake_bound -v d=$held_bound '
                        function pick(bound, r) {
                            r = rand()
                            if (r < 0.25) return 0
                            if (r < 0.5) return bound - 0.05
                            return 0.002 * (1 + int(rand() * (bound / 0.002 - 1)))
                        }
                        BEGIN {
                            srand(s)
                            printf "%.3f %.3f %.3f %.3f %.3f %.3f %.3f", pick(h), pick(h), pick(h), pick(h), pick(d), pick(d), pick(d)
                        }')
                    ;;
            esac
            echo "phase${k}_$set $phase $set $delays" >> "$work/runs.txt"
        done
    done
    awk -v seed=$seed '{
        printf "%s +test=delays +phase_ns=%s +seed=%d +accesses=400 +request_ns=%s +acknowledge_ns=%s +fabric_up_ns=%s +pixel_up_ns=%s +address_ns=%s +write_data_ns=%s +read_data_ns=%s\n",
            $1, $2, seed * 100 + NR, $4, $5, $6, $7, $8, $9, $10
    }' "$work/runs.txt" > "$work/delays.args"
    awk '{ $1 = "current_" $1; print }' "$work/delays.args" > "$work/current.list"
    awk '{ $1 = "four_edge_" $1; print }' "$work/delays.args" > "$work/four_edge.list"
    run_list current "$work/current.list"
    run_list four_edge "$work/four_edge.list"

    # Current cfg_cdc: every run passes
    failed=0
    total=0
    longest=0
    while read -r name phase set d1 d2 d3 d4 d5 d6 d7; do
        log="$work/logs/current_$name"
        total=$((total + 1))
        summary=$(grep -m 1 '^accesses' "$log.log" | sed 's/:.*//')
        return_edges=$(sed -n 's/^return to zero: acknowledge seen high up to \([0-9]*\) hclk edges.*/\1/p' "$log.log")
        if passed "$log" && delays_seen "$log.log" $d1 $d2 $d3 $d4 $d5 $d6 $d7 && [ -n "$return_edges" ]; then
            printf 'current   phase %6s %-6s PASS  %s, acknowledge high up to %s edges  (%s %s %s %s, held %s %s %s ns)\n' \
                "$phase" "$set" "$summary" "$return_edges" $d1 $d2 $d3 $d4 $d5 $d6 $d7
            [ "$return_edges" -gt "$longest" ] && longest=$return_edges
        else
            printf 'current   phase %6s %-6s FAIL  exit %s, see %s.log\n' "$phase" "$set" "$(exit_code "$log.log")" "$log"
            grep -m 3 '%Error\|CROSSING FAIL\|%Fatal' "$log.log" | sed 's/^/    /'
            failed=$((failed + 1))
        fi
    done < "$work/runs.txt"

    # Four-edge copy: caught where it should be, counted everywhere
    caught_bound=0
    runs_bound=0
    caught_other=0
    runs_other=0
    missed=0
    while read -r name phase set d1 d2 d3 d4 d5 d6 d7; do
        log="$work/logs/four_edge_$name"
        message=$(grep -m 1 'Assertion failed' "$log.log")
        line=$(echo "$message" | sed -n 's/.*cfg_cdc\.sv:\([0-9]*\):.*/\1/p')
        status=$(exit_code "$log.log")
        if [ "$status" != 0 ] && [ "$line" = "$assert_line" ]; then
            result="caught at $(echo "$message" | sed -n 's/^\[\([0-9]*\)\].*/\1/p' | awk '{ printf "%.3f", $1 / 1000 }') ns"
            caught=1
        elif [ "$status" = 0 ] && passed "$log"; then
            result="not caught"
            caught=0
        else
            result="FAIL  exit $status without the assertion, see $log.log"
            caught=0
            failed=$((failed + 1))
        fi
        if [ "$set" = bound ]; then
            runs_bound=$((runs_bound + 1))
            caught_bound=$((caught_bound + caught))
            [ $caught = 1 ] || missed=$((missed + 1))
        else
            runs_other=$((runs_other + 1))
            caught_other=$((caught_other + caught))
        fi
        printf 'four-edge phase %6s %-6s %s\n' "$phase" "$set" "$result"
    done < "$work/runs.txt"

    echo "current cfg_cdc: $((total - failed)) of $total runs passed, acknowledge seen high up to $longest hclk edges after the request fell, window $window"
    echo "four-edge copy: stopped on the assertion in $caught_bound of $runs_bound runs at the bounds and $caught_other of $runs_other others"
    echo "time $(($(date +%s) - began)) s"
    [ $failed -eq 0 ] || fail "$failed runs failed"
    [ $missed -eq 0 ] || fail "the four-edge copy passed $missed runs with every path at its bound"
    echo "$label PASS"
    exit 0
fi

# Pixel reset length
# A copy of reset_sync whose first flop keeps its value through the reset must be caught
# leaving reset one edge early, after a reset that follows a run with the flop at 1.
mkdir -p "$work/early_release"
cp "$work/current/cfg_cdc.sv" "$work/early_release/"
awk '/if \(!rst_in_n\)/ { inside = 1 } inside && /stage1 <= 1.b0;/ { inside = 0; next } { print }' \
    "$work/current/reset_sync.sv" > "$work/early_release/reset_sync.sv"
removed=$(diff "$work/current/reset_sync.sv" "$work/early_release/reset_sync.sv" | grep -c '^<')
added=$(diff "$work/current/reset_sync.sv" "$work/early_release/reset_sync.sv" | grep -c '^>')
[ "$removed" -eq 1 ] && [ "$added" -eq 0 ] \
    || fail "the early-release copy of reset_sync.sv removed $removed lines and added $added, not one and none"
build current &
current_build=$!
build early_release &
copy_build=$!
wait $current_build || fail "build of cfg_cdc failed, see $work/current/build.log"
wait $copy_build || fail "build of the early-release copy failed, see $work/early_release/build.log"
handshake_top=$(at_bound $handshake_bound)
held_top=$(at_bound $held_bound)
bound_args=$(delay_args $handshake_top $handshake_top $handshake_top $handshake_top $held_top $held_top $held_top)

# Reset times
# The assertion time is set by its offsets after an hclk edge and after a pix_clk edge, taken
# from a Fibonacci lattice shifted by the seed, so that the combinations cover both evenly.
# The write lands only in a corner of under one percent of that square at 60 ns, so the
# lattice is dense.
combinations=610
generator=377
lengths=$(seq 60 2 100)
awk -v n=$combinations -v g=$generator -v p=$period -v s=$seed 'BEGIN {
    srand(s)
    shift_hclk = rand()
    shift_pixel = rand()
    for (i = 0; i < n; i++) {
        h = (i + shift_hclk) / n
        x = (i * g) / n + shift_pixel
        printf "%d %.3f %.3f\n", i, 20 * h, p * (x - int(x))
    }
}' > "$work/combinations.txt"
: > "$work/pixel_reset.list"
for length in $lengths; do
    while read -r i hclk_offset pixel_offset; do
        echo "pixel_reset_L${length}_$i +test=pixel_reset +seed=$((seed * 1000 + i)) +reset_ns=$length +reset_hclk_ns=$hclk_offset +reset_pixel_ns=$pixel_offset $bound_args" \
            >> "$work/pixel_reset.list"
    done < "$work/combinations.txt"
done

# hresetn at its minimum of 60 ns, 20 times a run during accesses
: > "$work/fabric_reset.list"
for ((k = 0; k < 16; k++)); do
    phase=$(phase_of $k 16)
    for s in 1 2; do
        echo "fabric_reset_phase${k}_$s +test=fabric_reset +phase_ns=$phase +seed=$((seed * 100 + k * 2 + s)) +accesses=400 +resets=20 $bound_args" \
            >> "$work/fabric_reset.list"
    done
done
cat "$work/pixel_reset.list" "$work/fabric_reset.list" > "$work/current.list"
run_list current "$work/current.list"

# Early-release copy at 100 ns, on the first 40 reset times
head -n 40 "$work/combinations.txt" | while read -r i hclk_offset pixel_offset; do
    echo "early_release_L100_$i +test=pixel_reset +seed=$((seed * 1000 + i)) +reset_ns=100 +reset_hclk_ns=$hclk_offset +reset_pixel_ns=$pixel_offset $bound_args"
done > "$work/early_release.list"
run_list early_release "$work/early_release.list"
early_runs=0
early_caught=0
while read -r name _; do
    early_runs=$((early_runs + 1))
    log="$work/logs/$name.log"
    if [ "$(exit_code "$log")" != "" ] && grep -q 'CROSSING FAIL: the pixel logic left reset at the first pix_clk edge' "$log"; then
        early_caught=$((early_caught + 1))
    fi
done < "$work/early_release.list"
echo "early-release copy of reset_sync: caught leaving reset at the first edge in $early_caught of $early_runs runs"
[ "$early_runs" -eq 40 ] && [ "$early_caught" -eq "$early_runs" ] \
    || fail "the early-release copy of reset_sync passed $((early_runs - early_caught)) of $early_runs runs"

# Pixel reset runs
# Each log is classified in one pass: the write landed after the release (the run may then
# have stopped on an assertion of cfg_cdc), the write ended with ERROR and was not made, or
# the run failed.
classifier='
    function emit() {
        if (file == "") return
        name = file
        sub(/.*\//, "", name)
        sub(/\.log$/, "", name)
        finished = verdict == "CROSSING PASS" && code == "0" && !failure && !assertion
        if (landed && finished) result = "landed"
        else if (landed && assertion && !failure && code != "0" && code != "") result = "landed_assertion"
        else if (!landed && finished && clean) result = "clean"
        else result = "failed"
        print name, result, (code == "" ? "none" : code), (first_assertion == "" ? "-" : first_assertion)
    }
    FNR == 1 {
        emit()
        file = FILENAME
        landed = assertion = failure = clean = 0
        verdict = code = first_assertion = ""
    }
    /^LANDED/ { landed = 1 }
    /Assertion failed/ { assertion = 1; if (first_assertion == "") first_assertion = $0 }
    /CROSSING FAIL|%Fatal/ { failure = 1 }
    /%Error/ && !/Assertion failed/ && !/Verilog \$stop/ { failure = 1 }
    /held write ended with ERROR and not made after the release/ { clean = 1 }
    /^run exit / { code = $3; next }
    !/^- / { verdict = $0 }
    END { emit() }
'
find "$work/logs" -name 'pixel_reset_L*.log' -print0 | xargs -0 awk "$classifier" > "$work/pixel_reset.results"
classified=$(wc -l < "$work/pixel_reset.results")
listed=$(wc -l < "$work/pixel_reset.list")
[ "$classified" -eq "$listed" ] || fail "$classified pixel reset logs for $listed runs"

# One line a run at 60 and 100 ns and for every failure, one line a length for the sweep
awk -v logs="$work/logs" '
    FILENAME ~ /combinations/ { hclk[$1] = $2; pixel[$1] = $3; next }
    {
        split($1, part, "_")
        length_ns = substr(part[3], 2) + 0
        i = part[4] + 0
        result = $2
        message = $0
        sub(/^[^ ]* [^ ]* [^ ]* /, "", message)
        sub(/.*%Error: /, "", message)
        runs[length_ns]++
        if (result ~ /^landed/) landed[length_ns]++
        if (result == "landed_assertion") stopped[length_ns]++
        if (result == "clean") clean[length_ns]++
        if (result == "failed") failed++
        if (length_ns == 60 || length_ns == 100 || result == "failed") {
            if (result == "landed") text = "write LANDED after the release"
            else if (result == "landed_assertion") text = "write LANDED after the release, then " message
            else if (result == "clean") text = "ERROR, not made"
            else text = "FAIL  exit " $3 ", see " logs "/" $1 ".log"
            line[length_ns, i] = sprintf("pixel reset %3d ns  after hclk %6s  after pix_clk %6s  %s", length_ns, hclk[i], pixel[i], text)
            shown[length_ns] = 1
        }
    }
    END {
        for (l = 60; l <= 100; l += 2) {
            if (shown[l]) for (i = 0; i < 100000; i++) if ((l, i) in line) print line[l, i]
        }
        for (l = 60; l <= 100; l += 2) {
            printf "sweep %d %d %d %d %d\n", l, runs[l], landed[l], stopped[l], clean[l] > "/dev/stderr"
        }
        printf "failed %d\n", failed > "/dev/stderr"
    }
' "$work/combinations.txt" "$work/pixel_reset.results" 2> "$work/sweep.txt"
failed=$(awk '$1 == "failed" { print $2 }' "$work/sweep.txt")

fabric_failed=0
while read -r name _; do
    log="$work/logs/$name"
    summary=$(grep -m 1 '^accesses' "$log.log")
    if passed "$log" && [ -n "$summary" ]; then
        printf '%-24s PASS  %s\n' "$name" "$summary"
    else
        printf '%-24s FAIL  exit %s, see %s.log\n' "$name" "$(exit_code "$log.log")" "$log"
        grep -m 3 '%Error\|CROSSING FAIL\|%Fatal' "$log.log" | sed 's/^/    /'
        fabric_failed=$((fabric_failed + 1))
    fi
done < "$work/fabric_reset.list"

# Sweep
awk -v n=$combinations '$1 == "sweep" {
    printf "sweep pixel reset %d ns: write landed in %d of %d runs (%d then stopped on an assertion), ERROR and not made in %d\n", $2, $4, $3, $5, $6
    if ($3 != n) bad++
} END { exit bad != 0 }' "$work/sweep.txt" || fail "a length of the sweep has not $combinations runs"
shortest=$(awk '$1 == "sweep" { l[++k] = $2; n[k] = $4 } END {
    s = "none"
    for (i = k; i >= 1 && n[i] == 0; i--) s = l[i]
    print s
}' "$work/sweep.txt")
landed_60=$(awk '$1 == "sweep" && $2 == 60 { print $4 }' "$work/sweep.txt")
landed_100=$(awk '$1 == "sweep" && $2 == 100 { print $4 }' "$work/sweep.txt")
echo "grade $grade: shortest pixel reset from which no run landed the write: $shortest ns"
echo "pixel reset 60 ns: write landed in $landed_60 of $combinations runs; 100 ns: in $landed_100"
echo "hresetn of 60 ns: $((32 - fabric_failed)) of 32 runs passed"
echo "time $(($(date +%s) - began)) s"
[ "$failed" = 0 ] || fail "$failed pixel reset runs failed"
[ "$fabric_failed" = 0 ] || fail "$fabric_failed hresetn runs failed"
[ "$landed_100" = 0 ] || fail "the write landed after a pixel reset of 100 ns in $landed_100 runs"
[ "${landed_60:-0}" -gt 0 ] || fail "no pixel reset of 60 ns landed the write, so these runs do not show the hazard"
echo "$label PASS"
