#!/bin/bash
set -euo pipefail

# The bench's rule that cmd_ready, fill_tready, act_tready, res_tvalid and
# rsp_valid are low at the first three clk edges after rst_n rises
# (interface, Resets), run with +release_hold=3 on the RTL, and its bad
# input: the RTL with the first stage of the core's own reset synchroniser
# copy (copy 0) never reset, which releases the core one edge early and
# must fail the rule. The bench holds the outputs to two edges by default,
# since the sign-off's mutant harness fails the three-edge rule with no
# mutant on (README, Status).
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/release_edges
rm -rf "$work"
mkdir -p "$work"
tests=(core_reset reset_pulse apb_core_reset)

build() {
  local variant=$1
  mkdir -p "$work/$variant/rtl"
  local sources=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$file" "$work/$variant/rtl/"
    sources+=("$work/$variant/rtl/$(basename "$file")")
  done
  if [ "$variant" = "copy0_never_reset" ]; then
    python3 - "$work/$variant/rtl/reset_sync.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
stage = """    always_ff @(posedge clk or negedge async_reset_n) begin
      if (!async_reset_n) begin
        first_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
      end
    end"""
if text.count(stage) != 1:
    sys.exit("release_edges: the first stage of reset_sync.sv was not found, so the bad input cannot be made")
mutant = """    if (copy == 0) begin : g_never_reset
      always_ff @(posedge clk) first_stage <= 1'b1;
    end else begin : g_reset
""" + stage + """
    end"""
open(path, "w").write(text.replace(stage, mutant))
PY
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
      --top-module hortator_tb -Mdir "$work/$variant/obj" -o sim \
      "${sources[@]}" tests/models/ICGx2_ASAP7_75t_R.v tb/macros/*.sv tb/*.sv > "$work/$variant/build.log" 2>&1; then
    tail -30 "$work/$variant/build.log"
    echo "release_edges: $variant build failed"
    exit 1
  fi
}

# Prints PASS or FAIL for one bench run with the three-edge rule.
run() {
  local variant=$1 test=$2 status=0
  "$work/$variant/obj/sim" +test=$test +period_ns=0.889 +release_hold=3 > "$work/$variant/$test.log" 2>&1 || status=$?
  local last
  last=$(grep -v '^- ' "$work/$variant/$test.log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$work/$variant/$test.log"; then
    echo PASS
  else
    echo FAIL
  fi
}

build rtl
build copy0_never_reset
result=0
for test in "${tests[@]}"; do
  verdict=$(run rtl "$test")
  echo "release_edges rtl $test: $verdict"
  [ "$verdict" = PASS ] || result=1
  verdict=$(run copy0_never_reset "$test")
  echo "release_edges copy0_never_reset $test: $verdict (must fail)"
  if [ "$verdict" = FAIL ]; then
    grep -m1 'within 3 edges' "$work/copy0_never_reset/$test.log" || { echo "release_edges: the bad input failed for another reason"; result=1; }
  else
    result=1
  fi
done
if [ "$result" -eq 0 ]; then
  echo "RELEASE_EDGES PASS"
else
  echo "RELEASE_EDGES FAIL"
  exit 1
fi
