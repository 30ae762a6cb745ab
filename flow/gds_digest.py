#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structures set to zero.

A GDS stream holds the time it was written in each BGNLIB and BGNSTR record,
so two writes of one layout differ in those bytes alone. This digest leaves
them out, and so tells whether two layouts are equal.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    """Digest of the stream at path, and its count of records."""
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {at} runs past the end")
        record = bytearray(data[at:at + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {at}")
            record[4:28] = bytes(24)
        sha.update(record)
        records += 1
        at += length
        if kind == 0x04:  # ENDLIB
            break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}")
            status = 1
            continue
        print(f"{value}  {path}  {records} records")
    return status


if __name__ == "__main__":
    sys.exit(main())
