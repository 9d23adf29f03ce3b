#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the time stamps of
the library and structure headers (BGNLIB, BGNSTR). Prints the counts and
exits with 1 where any other record differs or the record counts differ."""
import sys

STAMPED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"gds_same: {path}: cut record at byte {at}")
        length = int.from_bytes(data[at:at + 2], "big")
        kind = int.from_bytes(data[at + 2:at + 4], "big")
        if length < 4:
            sys.exit(f"gds_same: {path}: record of length {length} at byte {at}")
        yield kind, data[at + 4:at + length]
        at += length
        if kind == 0x0400:  # ENDLIB
            break


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_same.py A.gds B.gds")
    a = list(records(sys.argv[1]))
    b = list(records(sys.argv[2]))
    stamps = 0
    other = 0
    for (ka, va), (kb, vb) in zip(a, b):
        if ka != kb:
            other += 1
        elif va != vb:
            if ka in STAMPED:
                stamps += 1
            else:
                other += 1
    print(f"gds_same: {len(a)} and {len(b)} records, {stamps} headers differ in their time stamps, {other} other records differ")
    sys.exit(0 if len(a) == len(b) and other == 0 else 1)


main()
