#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure headers set to zero.

GDS writers stamp BGNLIB and BGNSTR with the time of writing, so two streams of
one layout differ in those bytes alone. Every other byte enters the digest.
"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    stamped = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_digest: {path} ends inside a record header at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path} has a bad record length {length} at byte {position}")
        chunk = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_digest: {path} has a date record of {length} bytes at byte {position}")
            chunk = chunk[:4] + bytes(24)
            stamped += 1
        sha.update(chunk)
        position += length
        if record == 0x04:  # ENDLIB
            break
    if stamped == 0:
        sys.exit(f"gds_digest: {path} has no library header")
    return sha.hexdigest(), stamped


for path in sys.argv[1:]:
    value, stamped = digest(path)
    print(f"{value}  {path}  ({stamped} dated headers zeroed)")
