#!/usr/bin/env python3
"""SHA-256 of a GDS file with the modification and access times of the library and of every cell set to
zero, so that two writes of the same layout give the same digest."""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds digest: {path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds digest: {path} has a record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        position += length
        if kind == 0x04:
            break
    if records == 0:
        sys.exit(f"gds digest: {path} holds no record")
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")
