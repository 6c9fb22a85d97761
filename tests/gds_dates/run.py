"""flow/gds_dates.py must clear the dates of a GDSII file and keep every
other byte, and must stop on a file cut before its ENDLIB record.

Usage: python3 tests/gds_dates/run.py WORK_DIR
"""

import pathlib
import shutil
import struct
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = ROOT / "flow" / "gds_dates.py"


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def library(year):
    dates = struct.pack(">12h", year, 12, 23, 6, 30, 15, year, 12, 23, 6, 30, 16)
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),            # HEADER
        record(0x0102, dates),                             # BGNLIB
        record(0x0206, b"LIB\0"),                          # LIBNAME
        record(0x0305, bytes(16)),                         # UNITS
        record(0x0502, dates),                             # BGNSTR
        record(0x0606, b"hortator"),                       # STRNAME
        record(0x0700),                                    # ENDSTR
        record(0x0400),                                    # ENDLIB
    ])


def run(path):
    return subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True)


def main():
    work = pathlib.Path(sys.argv[1])
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    failures = []

    first = work / "first.gds"
    second = work / "second.gds"
    first.write_bytes(library(2026))
    second.write_bytes(library(2025))
    for path in (first, second):
        result = run(path)
        if result.returncode != 0:
            failures.append(f"a whole file failed: {result.stdout}{result.stderr}")
    if first.read_bytes() != second.read_bytes():
        failures.append("two files that differ in their dates alone still differ")
    expected = library(2026)
    cleared = first.read_bytes()
    changed = [index for index in range(len(expected)) if expected[index] != cleared[index]]
    # The dates sit at bytes 10..33 (BGNLIB) and 66..89 (BGNSTR) of this file.
    allowed = set(range(10, 34)) | set(range(66, 90))
    if not set(changed) <= allowed:
        failures.append(f"bytes outside the dates changed: {sorted(set(changed) - allowed)[:10]}")

    cut = work / "cut.gds"
    cut.write_bytes(library(2026)[:-4])
    if run(cut).returncode == 0:
        failures.append("a file cut before ENDLIB passed")
    undated = work / "undated.gds"
    undated.write_bytes(record(0x0002, struct.pack(">h", 600)) + record(0x0400))
    if run(undated).returncode == 0:
        failures.append("a file without BGNLIB or BGNSTR passed")

    for failure in failures:
        print(f"gds dates test: {failure}")
    if failures:
        raise SystemExit("gds dates test: FAIL")
    print("gds dates test: PASS (dates cleared, other bytes kept, cut and undated files refused)")


if __name__ == "__main__":
    main()
