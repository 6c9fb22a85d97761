#!/usr/bin/env bash
# The view hash check (check.sh) must pass on equal files and fail on a
# changed file (the committed case in tests/cases/view_hashes and a
# generated one), a missing file, a manifest line that does not parse and an
# empty or missing manifest.
# Usage: run.sh WORK_DIR
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
work="$1"
rm -rf "$work"
mkdir -p "$work/views"
printf 'MACRO hortator\nEND hortator\n' > "$work/views/a.lef"
printf 'module hortator ();\nendmodule\n' > "$work/views/b.v"
(cd "$work/views" && sha256sum a.lef b.v) > "$work/manifest"

expect() {
  local want="$1" what="$2"
  shift 2
  if "$@" > "$work/out.txt" 2>&1; then got=pass; else got=fail; fi
  if [[ "$got" != "$want" ]]; then
    cat "$work/out.txt"
    echo "view hashes test: $what gave $got, expected $want" >&2
    exit 1
  fi
  echo "view hashes test: $what: $got, as expected"
}

# The committed case: a LEF as recorded and one with a changed figure.
cases="$here/../cases/view_hashes"
expect pass "the recorded case" bash "$here/check.sh" "$cases/hortator.sha256" "$cases/equal"
expect fail "the changed case" bash "$here/check.sh" "$cases/hortator.sha256" "$cases/changed"

expect pass "equal files" bash "$here/check.sh" "$work/manifest" "$work/views"
printf 'MACRO hortator\nEND hortatoR\n' > "$work/views/a.lef"
expect fail "one changed byte" bash "$here/check.sh" "$work/manifest" "$work/views"
printf 'MACRO hortator\nEND hortator\n' > "$work/views/a.lef"
rm "$work/views/b.v"
expect fail "a missing file" bash "$here/check.sh" "$work/manifest" "$work/views"
printf 'module hortator ();\nendmodule\n' > "$work/views/b.v"
expect pass "restored files" bash "$here/check.sh" "$work/manifest" "$work/views"
echo "not a hash line" >> "$work/manifest"
expect fail "a line that does not parse" bash "$here/check.sh" "$work/manifest" "$work/views"
: > "$work/manifest"
expect fail "an empty manifest" bash "$here/check.sh" "$work/manifest" "$work/views"
expect fail "a missing manifest" bash "$here/check.sh" "$work/none" "$work/views"
echo "view hashes test: PASS"
