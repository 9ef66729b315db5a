#!/bin/bash
# flip-flop types before and after clockgate for the three delay-line styles
cd "$(dirname "$0")"
work=${1:-/tmp/gate_test}
mkdir -p "$work"
for top in stage_plain stage_reset stage_mask stage_select; do
    sed "s/TOP/$top/g" gate.ys > "$work/$top.ys"
    yosys -q -s "$work/$top.ys" -l "$work/$top.log" > /dev/null || { echo "$top: yosys failed"; exit 1; }
    echo "$top after clockgate:"
    awk '/Printing statistics/ {count++} count == 3' "$work/$top.log" | grep -E '^\s+[0-9]+\s+(\$_\S*FF\S*|ICG)'
done
