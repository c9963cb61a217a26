#!/usr/bin/env python3
"""SHA-256 of GDSII files with their modification and access dates zeroed.

A stream writer stamps the library and every structure with the time of the
run, so two equal layouts streamed at different times differ in those bytes
only. Every other record is hashed as it stands.
"""
import hashlib
import struct
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"FAIL {path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"FAIL {path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(len(record) - 4)
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x04:  # ENDLIB; padding may follow
            break
    if records == 0:
        raise SystemExit(f"FAIL {path}: no records")
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py FILE...")
    for name in sys.argv[1:]:
        print(f"{digest(name)}  {name}")
