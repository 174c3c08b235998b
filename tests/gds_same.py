#!/usr/bin/env python3
"""Whether two GDS files hold the same records, time stamps aside (BGNLIB and BGNSTR dates).

Usage: gds_same.py A.gds B.gds       exit 0 if equal, 1 if not
       gds_same.py --self-test A.gds  a copy with one coordinate changed must differ
"""
import os
import struct
import sys
import tempfile

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: modification and access dates


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield offset, kind, (b"" if kind in DATED else body)
        offset += length
        if kind == 0x0400:  # ENDLIB
            return
    raise ValueError(f"{path}: no ENDLIB record")


def same(a, b):
    count = 0
    for (offset, kind_a, body_a), (_, kind_b, body_b) in zip(records(a), records(b)):
        if kind_a != kind_b or body_a != body_b:
            print(f"gds_same: first difference at byte {offset} (record 0x{kind_a:04x} against 0x{kind_b:04x})")
            return False
        count += 1
    # zip stops at the shorter file
    if sum(1 for _ in records(a)) != sum(1 for _ in records(b)):
        print("gds_same: the files hold different numbers of records")
        return False
    print(f"gds_same: {count} records equal, time stamps aside")
    return True


def self_test(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    for offset, kind, _ in records(path):
        if kind == 0x1003:  # XY
            data[offset + 7] ^= 1
            break
    else:
        raise ValueError(f"{path}: no XY record to change")
    with tempfile.NamedTemporaryFile(suffix=".gds", delete=False) as handle:
        handle.write(data)
        bad = handle.name
    try:
        if same(path, bad):
            print("gds_same: SELF-TEST FAIL: a changed coordinate was not seen")
            return 1
    finally:
        os.unlink(bad)
    print("gds_same: self-test pass: a changed coordinate is seen")
    return 0


def main():
    args = sys.argv[1:]
    if len(args) == 2 and args[0] == "--self-test":
        return self_test(args[1])
    if len(args) != 2:
        sys.exit(__doc__)
    return 0 if same(*args) else 1


if __name__ == "__main__":
    sys.exit(main())
