#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates.

Usage: scripts/gds_compare.py A.gds B.gds

The stream writer stamps the time of writing into every BGNLIB and BGNSTR
record, so two streams of the same database differ in those bytes alone.
This script reads both files as GDSII records and compares every record,
with the bodies of BGNLIB and BGNSTR left out. It exits 0 when they are
equal, 1 when they differ, and 2 when a file cannot be read as records
(a truncated record or no ENDLIB).
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def records(path):
    data = open(path, "rb").read()
    out = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        out.append((kind, b"" if kind in (BGNLIB, BGNSTR) else body))
        offset += length
        if kind == ENDLIB:
            return out
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        a = records(sys.argv[1])
        b = records(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"gds_compare: {error}", file=sys.stderr)
        return 2
    if a == b:
        print(f"equal: {len(a)} records, dates left out")
        return 0
    first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
    print(f"differ: {len(a)} and {len(b)} records, first difference at record {first}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
