#!/usr/bin/env bash
# Bad-input test of the frozen outline in flow/check_floorplan.tcl: the
# check must pass the placed database and fail on a copy with one pin moved
# by a slot and on a copy whose die lost its notch.
# Usage: tests/outline/run.sh PLACED_DB SCRATCH_DIR
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
placed="$(readlink -f "$1")"
scratch="$2"
rm -rf "$scratch"
mkdir -p "$scratch"
scratch="$(readlink -f "$scratch")"
threads="${THREADS:-4}"

for case in pin_moved no_notch; do
  (cd "$root" && CHANGE_DB="$placed" CHANGE_OUT="$scratch" CHANGE_CASE="$case" \
    openroad -exit -no_init -threads "$threads" tests/outline/change_outline.tcl) > "$scratch/change_$case.log" 2>&1 \
    || { echo "outline test: FAIL, the $case database was not written (see $scratch/change_$case.log)"; exit 1; }
done

run_check() {
  (cd "$root" && CHECK_DB="$1" CHECK_GLOBAL=1 BUILD_DIR="$scratch" FLOW_DIR=flow \
    openroad -exit -no_init -threads "$threads" flow/check_floorplan.tcl) > "$2" 2>&1
}

status=0
if run_check "$placed" "$scratch/placed.log"; then
  echo "outline test: the placed database passes"
else
  echo "outline test: FAIL, the placed database does not pass (see $scratch/placed.log)"
  status=1
fi
grep '^CHECK .*frozen' "$scratch/placed.log" || true

for case in pin_moved no_notch; do
  if run_check "$scratch/$case.odb" "$scratch/$case.log"; then
    echo "outline test: FAIL, the check passes $case"
    status=1
  elif grep -q '^CHECK FAIL frozen' "$scratch/$case.log"; then
    echo "outline test: $case fails, as expected:"
    grep '^CHECK FAIL frozen' "$scratch/$case.log"
  else
    echo "outline test: FAIL, $case fails but not on the frozen outline (see $scratch/$case.log)"
    status=1
  fi
done
exit $status
