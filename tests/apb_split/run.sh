#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${APB_SPLIT_BUILD:-build/apb_split}
rm -rf "$work"
mkdir -p "$work"

# BUILD
# The bench forces flops inside the APB slave, so it is kept out of tb/,
# which also runs on netlists.
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
    --top-module apb_split_tb -Mdir "$work/obj" -o sim \
    $sources tests/models/ICGx2_ASAP7_75t_R.v tb/macros/*.sv tests/apb_split/apb_split_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "apb_split: build failed"
  echo "apb_split: FAIL"
  exit 1
fi

# RUN
status=0
"$work/obj/sim" > "$work/sim.log" 2>&1 || status=$?
grep -v '^- ' "$work/sim.log" | tail -20
last=$(grep -v '^- ' "$work/sim.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "APB_SPLIT PASS" ] \
    || grep -q -E 'APB_SPLIT FAIL|%Error|Assertion failed' "$work/sim.log"; then
  echo "apb_split: FAIL"
  exit 1
fi
echo "apb_split: PASS"
