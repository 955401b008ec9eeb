#!/usr/bin/env bash
# Moves one pin of the grade's DEF by one routing track and requires the pin comparison to
# name that pin
# Usage: fast/compare_pins_selftest.sh BASE.def GRADE.def WORK_DIR

set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 BASE.def GRADE.def WORK_DIR"
    exit 1
fi

base=$1
grade=$2
work=$3
compare="$(cd "$(dirname "$0")/.." && pwd)/scripts/compare_pins.py"

fail() {
    echo "PINS SELFTEST FAIL: $*"
    exit 1
}

[ -f "$base" ] || fail "no DEF $base"
[ -f "$grade" ] || fail "no DEF $grade"
[ -f "$compare" ] || fail "no $compare"
mkdir -p "$work"

# Pins that already differ
# The moved pin is one that the grade holds at the base's place, so that the comparison can
# only name it for the move.
python3 "$compare" --reference "$base" --design "$grade" --shown 1000000 > "$work/grade.log" 2>&1
status=$?
if [ $status -gt 1 ]; then
    cat "$work/grade.log"
    fail "the comparison of the grade's DEF did not run"
fi
grep -o '^  pin [^ ]*' "$work/grade.log" | awk '{print $2}' | sort -u > "$work/differing.txt"

pin=$(awk '
    /^PINS / { inside = 1; next }
    /^END PINS/ { exit }
    inside && $1 == "-" && $0 !~ /SPECIAL/ { print $2 }
' "$grade" | grep -vxFf "$work/differing.txt" | head -1)
[ -n "$pin" ] || fail "no signal pin of $grade is at the base's place"

# Copy with the pin one track along its edge
# A pin on the south or north edge moves by the X pitch of its layer, any other by the Y pitch.
awk -v pin="$pin" '
    $1 == "DIEAREA" { top = $8 }
    $1 == "TRACKS" && $6 == "STEP" { step[$2, $(NF - 1)] = $7 + 0 }
    /^PINS / { inside = 1 }
    /^END PINS/ { inside = 0 }
    inside && $1 == "-" { chosen = ($2 == pin) }
    inside && chosen && $2 == "LAYER" { layer = $3 }
    inside && chosen && ($2 == "PLACED" || $2 == "FIXED") {
        x = $4
        y = $5
        axis = (y < 1000 || y > top - 1000) ? "X" : "Y"
        if (step[axis, layer] <= 0) {
            exit 1
        }
        if (axis == "X") {
            x += step[axis, layer]
        } else {
            y += step[axis, layer]
        }
        printf "        + %s ( %d %d ) %s ;\n", $2, x, y, $7
        printf "%s %s %s %d %d %s %s\n", pin, layer, axis, x, y, $2, $7 > "/dev/stderr"
        moved = 1
        chosen = 0
        next
    }
    { print }
    END { if (!moved) exit 1 }
' "$grade" > "$work/moved.def" 2> "$work/moved.txt" || fail "could not move pin $pin"
read -r _ layer axis x y kind orientation < "$work/moved.txt"
echo "moved $pin on $layer one $axis track to ( $x $y )"

python3 "$compare" --reference "$base" --design "$work/moved.def" --shown 1000000 > "$work/moved.log" 2>&1
status=$?
grep -F "pin $pin " "$work/moved.log"
tail -1 "$work/moved.log"
[ $status -eq 1 ] || fail "the comparison gave exit $status on the moved pin"
grep -qF "  pin $pin port 0 $kind ( $x $y ) $orientation, reference" "$work/moved.log" \
    || fail "the comparison did not name the moved pin $pin at its new place"
echo "PINS SELFTEST PASS: the comparison fails on $pin moved by one track"
