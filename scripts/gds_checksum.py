#!/usr/bin/env python3
"""Checksum of a GDS file without its time stamps"""

import argparse
import hashlib
import struct
import sys

# Record types whose data is the modification and access time of a library or structure
TIMED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
TIME_BYTES = 24


def checksum(path):
    """SHA-256 of the records, with the time fields of BGNLIB and BGNSTR set to zero."""
    digest = hashlib.sha256()
    timed = 0
    ended = False
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {position} does not fit")
        chunk = bytearray(data[position:position + length])
        if record in TIMED_RECORDS:
            if length != 4 + TIME_BYTES:
                raise ValueError(f"{path}: {TIMED_RECORDS[record]} at byte {position} has {length} bytes")
            chunk[4:] = bytes(TIME_BYTES)
            timed += 1
        digest.update(chunk)
        position += length
        if record == 0x04:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record, so the file is cut off")
    return digest.hexdigest(), timed


def main():
    parser = argparse.ArgumentParser(description="Print each GDS file's SHA-256 with the time stamps left out.")
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.gds:
        try:
            value, timed = checksum(path)
        except (OSError, ValueError) as error:
            print(f"gds checksum: FAIL: {error}", file=sys.stderr)
            return 1
        print(f"{value}  {path}  ({timed} time stamps left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
