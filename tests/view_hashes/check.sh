#!/usr/bin/env bash
# Compares built files with the SHA-256 that a release recorded.
# Usage: check.sh MANIFEST DIR
# MANIFEST holds sha256sum lines ("HASH  NAME"); each NAME is read in DIR.
# Every listed file must exist and have its recorded hash; an empty or
# missing manifest, a line that does not parse, a missing file or a changed
# one fails the check.
set -euo pipefail
manifest="$1"
dir="$2"
[[ -f "$manifest" ]] || { echo "view hashes: $manifest is missing" >&2; exit 1; }
[[ -d "$dir" ]] || { echo "view hashes: $dir is missing" >&2; exit 1; }
listed=0
failed=0
while IFS= read -r line || [[ -n "$line" ]]; do
  if [[ ! "$line" =~ ^([0-9a-f]{64})\ [\ *](.+)$ ]]; then
    echo "view hashes: line does not parse: $line" >&2
    exit 1
  fi
  expected="${BASH_REMATCH[1]}"
  name="${BASH_REMATCH[2]}"
  listed=$((listed + 1))
  if [[ ! -f "$dir/$name" ]]; then
    echo "view hashes: MISSING $name"
    failed=$((failed + 1))
    continue
  fi
  actual="$(sha256sum "$dir/$name" | cut -d' ' -f1)"
  if [[ "$actual" == "$expected" ]]; then
    echo "view hashes: equal   $name $actual"
  else
    echo "view hashes: CHANGED $name $actual, recorded $expected"
    failed=$((failed + 1))
  fi
done < "$manifest"
if ((listed == 0)); then
  echo "view hashes: $manifest lists no file" >&2
  exit 1
fi
if ((failed > 0)); then
  echo "view hashes: FAIL, $failed of $listed listed files missing or changed"
  exit 1
fi
echo "view hashes: PASS, $listed files equal to $manifest"
