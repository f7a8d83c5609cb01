#!/usr/bin/env python3
# ============================================================================
# gds_hash.py  SHA-256 of a GDS file with its time stamps left out
# ============================================================================
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the dates of writing, which every stream-out renews
DATED = {0x0102, 0x0502}


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    if records < 2 or kind != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


if __name__ == "__main__":
    status = 0
    for name in sys.argv[1:]:
        try:
            print(f"{gds_hash(name)}  {name}")
        except (OSError, ValueError) as error:
            print(f"GDS HASH FAIL: {error}")
            status = 1
    sys.exit(status if sys.argv[1:] else 1)
