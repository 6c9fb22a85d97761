#!/bin/bash
set -euo pipefail

# Usage: tests/lanes/run.sh LANES TEST
lanes=${1:?lane count}
test=${2:?bench run}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/lanes$lanes.$test
rm -rf "$work"
mkdir -p "$work/rtl"

# RTL COPY AT THE GIVEN LANE COUNT
sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  cp "$file" "$work/rtl/"
  sources+=("$work/rtl/$(basename "$file")")
done
sed -i -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" "$work/rtl/hortator_pkg.sv"
if ! grep -q "localparam int LANES = $lanes;" "$work/rtl/hortator_pkg.sv"; then
  echo "lanes: no LANES line in rtl/hortator_pkg.sv to set"
  exit 1
fi


# BUILD AND RUN
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
    --top-module hortator_tb -Mdir "$work/obj" -o sim \
    "${sources[@]}" tests/models/ICGx2_ASAP7_75t_R.v tb/macros/*.sv tb/*.sv > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "lanes $lanes $test: build failed"
  exit 1
fi
status=0
"$work/obj/sim" +test=$test +period_ns=0.889 > "$work/sim.log" 2>&1 || status=$?
grep -v '^- ' "$work/sim.log" | tail -20
last=$(grep -v '^- ' "$work/sim.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
    || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$work/sim.log"; then
  echo "lanes $lanes $test: FAIL"
  exit 1
fi
echo "lanes $lanes $test: PASS"
