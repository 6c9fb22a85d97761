"""Set the dates in a GDSII file to zero, in place.

KLayout's writer stores the time of writing in the library header (BGNLIB)
and in every structure header (BGNSTR), so two builds of one layout give
files that differ in those bytes alone. This rewrites the twelve date fields
of each such record to zero and leaves every other byte as it was, so that
a rebuild can be compared with a released file byte for byte.

Usage: python3 flow/gds_dates.py FILE.gds
"""

import mmap
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES = bytes(24)


def clear_dates(path):
    cleared = 0
    with open(path, "r+b") as stream:
        with mmap.mmap(stream.fileno(), 0) as data:
            offset = 0
            size = len(data)
            while offset + 4 <= size:
                length, kind = struct.unpack_from(">HH", data, offset)
                if length < 4:
                    raise SystemExit(f"{path}: record of length {length} at byte {offset} before ENDLIB")
                if kind in (BGNLIB, BGNSTR):
                    if length != 28:
                        raise SystemExit(f"{path}: date record of length {length} at byte {offset}")
                    data[offset + 4:offset + 28] = DATES
                    cleared += 1
                offset += length
                if kind == ENDLIB:
                    break
            else:
                raise SystemExit(f"{path}: no ENDLIB record")
            if offset > size:
                raise SystemExit(f"{path}: last record runs past the end of the file")
    return cleared


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    cleared = clear_dates(sys.argv[1])
    if cleared == 0:
        raise SystemExit(f"{sys.argv[1]}: no BGNLIB or BGNSTR record found")
    print(f"GDS dates: {cleared} BGNLIB and BGNSTR records set to zero in {sys.argv[1]}")


if __name__ == "__main__":
    main()
