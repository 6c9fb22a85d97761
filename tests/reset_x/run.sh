#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${RESET_X_BUILD:-build/reset_x}
rm -rf "$work"
mkdir -p "$work"

# BUILD
# Icarus keeps four-state values, so every flop starts at X.
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! iverilog -g2012 -o "$work/sim" -s reset_x_tb $sources tb/macros/*.sv \
    tests/models/ICGx2_ASAP7_75t_R.v tests/reset_x/reset_x_tb.sv > "$work/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/build.log" | tail -30
  echo "reset_x: build failed"
  exit 1
fi

# RUN
status=0
vvp -n "$work/sim" > "$work/sim.log" 2>&1 || status=$?
tail -12 "$work/sim.log"
last=$(grep -v '\$finish called' "$work/sim.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "RESET_X PASS" ] || grep -q 'RESET_X FAIL' "$work/sim.log"; then
  echo "reset_x: FAIL"
  exit 1
fi
echo "reset_x: PASS"
