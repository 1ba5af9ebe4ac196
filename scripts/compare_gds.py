#!/usr/bin/env python3
# =============================================================================
# compare_gds.py : compares two GDS streams apart from their dates
# =============================================================================

"""Exits 0 when two GDS files hold the same records, the dates of the library
and structure headers aside; prints how many date records differ."""

import sys

BGNLIB = 0x01
BGNSTR = 0x05


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: stream ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            if length == 0 and not data[position:].strip(b"\0"):
                return
            raise SystemExit(f"{path}: record of length {length} at byte {position}")
        yield data[position + 2], data[position:position + length]
        position += length


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_gds.py FIRST.gds SECOND.gds")
    first = list(records(sys.argv[1]))
    second = list(records(sys.argv[2]))
    dates = 0
    others = 0
    for (kind_a, record_a), (kind_b, record_b) in zip(first, second):
        if record_a == record_b:
            continue
        if kind_a == kind_b and kind_a in (BGNLIB, BGNSTR) and len(record_a) == len(record_b):
            dates += 1
        else:
            others += 1
    others += abs(len(first) - len(second))
    print(f"{len(first)} and {len(second)} records, {dates} date records differ, {others} other records differ")
    sys.exit(1 if others else 0)


if __name__ == "__main__":
    main()
