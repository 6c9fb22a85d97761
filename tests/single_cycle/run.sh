#!/usr/bin/env bash
# Bad-input test of flow/check_single_cycle.tcl: synthesize a copy of the RTL
# with tests/cases/single_cycle_broken.patch applied (a register between the
# weight banks and the lane operands, and one in the accumulators' feedback)
# and require the check to fail on both path classes. It also runs the check
# on the netlist of the unpatched RTL, which must pass.
# Usage: tests/single_cycle/run.sh GOOD_NETLIST SCRATCH_DIR
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
good="$(readlink -f "$1")"
scratch="$2"
rm -rf "$scratch"
mkdir -p "$scratch"
scratch="$(readlink -f "$scratch")"

cp -r "$root/rtl" "$root/design.json" "$scratch/"
(cd "$scratch" && patch -p1 --quiet < "$root/tests/cases/single_cycle_broken.patch")
(cd "$scratch" && BUILD_DIR="$scratch/build" yosys -q -l "$scratch/synth.log" -c "$root/flow/synth.tcl" > /dev/null 2>&1) \
  || { echo "single-cycle test: the patched synthesis failed (see $scratch/synth.log)" >&2; exit 1; }
test -s "$scratch/build/1_synth.v" || { echo "single-cycle test: the patched synthesis wrote no netlist" >&2; exit 1; }

run_check() {
  (cd "$root" && CHECK_NETLIST="$1" BUILD_DIR="$scratch/build" FLOW_DIR=flow THREADS="${THREADS:-4}" \
    openroad -exit -no_init -threads "${THREADS:-4}" flow/check_single_cycle.tcl) > "$2" 2>&1
}

status=0
if run_check "$good" "$scratch/good.log"; then
  echo "single-cycle test: the unpatched netlist passes"
else
  echo "single-cycle test: FAIL, the unpatched netlist does not pass (see $scratch/good.log)"
  status=1
fi
grep '^SINGLE-CYCLE' "$scratch/good.log" || true

if run_check "$scratch/build/1_synth.v" "$scratch/broken.log"; then
  echo "single-cycle test: FAIL, the check passes the patched netlist"
  status=1
else
  for class in "lane operand register" "accumulator register"; do
    if grep -q "^SINGLE-CYCLE FAIL $class" "$scratch/broken.log"; then
      echo "single-cycle test: the patched netlist fails on: $class"
    else
      echo "single-cycle test: FAIL, no miss for $class in the patched netlist"
      status=1
    fi
  done
fi
grep '^SINGLE-CYCLE' "$scratch/broken.log" || true
exit $status
