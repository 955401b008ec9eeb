#!/usr/bin/env bash
# Copies the stepping's sources with one fault in a bank's macro clock enable
# Usage: lp/enable_copy.sh late_port1|held_open|port_select LP_SRC COPY_DIR [BANK]

set -u

if [ $# -ne 3 ] && [ $# -ne 4 ]; then
    echo "usage: $0 late_port1|held_open|port_select LP_SRC COPY_DIR [BANK]"
    exit 1
fi

kind=$1
source=$2
copy=$3
bank=${4:-0}

fail() {
    echo "ENABLE COPY FAIL: $*"
    exit 1
}

case $kind in
    late_port1 | held_open | port_select) ;;
    *) fail "unknown kind $kind" ;;
esac
[[ $bank =~ ^[0-7]$ ]] || fail "bank '$bank' is not one of 0 to 7"
file=rtl/table_bank.sv
[ -f "$source/$file" ] || fail "no $file in $source"
case $copy in
    "" | / | .) fail "copy folder '$copy' is not a folder of its own" ;;
esac
rm -rf "$copy"
mkdir -p "$(dirname "$copy")"
cp -r "$source" "$copy" || fail "could not copy $source"

enable='    sram_enable_q <= addr_load \& ~(read0_n \& read1_n);'
case $kind in
    late_port1)
        # Port 1's gate of the bank a cycle late
        # The gate assertion would stop the run at the first late pulse, so it leaves the copy,
        # and only the port comparison can find the fault.
        sed -i -e "s/^\(  logic sram_enable_q;\)$/\1\n  logic sram_enable_late_q;/" \
            -e "s/^\($enable\)$/\1\n    sram_enable_late_q <= sram_enable_q;/" \
            -e '/u_gate_sram1 (/,/);/ s/(sram_enable_q)/((BANK == '$bank') ? sram_enable_late_q : sram_enable_q)/' \
            -e '/^ *assert property (@(clk)/,/;$/d' \
            "$copy/$file"
        added=3
        removed_at_least=2
        removed_at_most=9
        ;;
    held_open)
        # Both gates of the bank always open
        sed -i "s/^$enable$/    sram_enable_q <= (BANK == $bank) | (addr_load \& ~(read0_n \& read1_n));/" "$copy/$file"
        added=1
        removed_at_least=1
        removed_at_most=1
        ;;
    port_select)
        # Every port 1 gate on its own select, which leaves port 1's row open after a stream
        sed -i -e "s/^\(  logic sram_enable_q;\)$/\1\n  logic sram_port1_enable_q;/" \
            -e "s/^\($enable\)$/\1\n    sram_port1_enable_q <= addr_load \& ~read1_n;/" \
            -e '/u_gate_sram1 (/,/);/ s/(sram_enable_q)/(sram_port1_enable_q)/' \
            "$copy/$file"
        added=3
        removed_at_least=1
        removed_at_most=1
        ;;
esac

# The change must have applied exactly
changes=$(diff "$source/$file" "$copy/$file")
added_lines=$(echo "$changes" | grep -c '^>')
removed_lines=$(echo "$changes" | grep -c '^<')
if [ "$added_lines" -ne $added ] || [ "$removed_lines" -lt $removed_at_least ] \
    || [ "$removed_lines" -gt $removed_at_most ]; then
    echo "$changes" | sed 's/^/    /'
    fail "$kind wrote $added_lines lines and removed $removed_lines in $file, not $added and $removed_at_least to $removed_at_most"
fi
if [ "$kind" = late_port1 ] && grep -q 'clk_sram0 ===' "$copy/$file"; then
    fail "the gate assertion is still in the late_port1 copy"
fi
echo "$changes" | sed 's/^/    /'
echo "ENABLE COPY: $kind, bank $bank, in $copy"
