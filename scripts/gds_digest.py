#!/usr/bin/env python3
"""GDS digest without time stamps."""

import argparse
import hashlib
import struct
import sys

# Records whose data holds the modification and access times
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(path):
    """sha256 of a GDS stream with the dates of its library and structures
    set to zero, and the number of dated records found."""
    sha = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {position} does not fit")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {DATED_RECORDS[kind]} of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            dated += 1
        sha.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    if dated == 0:
        raise ValueError(f"{path}: no BGNLIB record")
    return sha.hexdigest(), dated


def main():
    parser = argparse.ArgumentParser(description="sha256 of GDS files without their time stamps")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.files:
        try:
            value, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({dated} dated records)")
    return status


sys.exit(main())
