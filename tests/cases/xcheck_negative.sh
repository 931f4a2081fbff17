#!/usr/bin/env bash
# ==============================================================================
# xcheck_negative.sh  RTL copy whose flush done reads an unreset flop
# ==============================================================================

# tl_flush_done is ORed with bit 0 of free_slot_q, which has no reset, so it is
# unknown until the first slot is released. xcheck.py must fail on tl_flush_done.

set -eu
output=$1
mkdir -p "$output"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cp $files "$output"/
sed -i 's/^  assign flush_done = flush_done_q;$/  assign flush_done = flush_done_q | free_slot_q[0];/' "$output"/wcb_drain.sv
grep -q 'flush_done_q | free_slot_q\[0\]' "$output"/wcb_drain.sv
for file in $files; do
  echo -n "$output/$(basename "$file") "
done
