#!/usr/bin/env python3
"""Print a SHA-256 digest of each GDS file given, over every record but the dates that BGNLIB and BGNSTR carry.

Two builds of the same layout write the same records with other dates, so their files differ byte for byte while
this digest is the same. A file that ends inside a record fails.
"""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    sha = hashlib.sha256()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise SystemExit(f"gds_digest: FAIL {path} ends inside a record header at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise SystemExit(f"gds_digest: FAIL {path} has a record of length {length} at byte {at}")
        record = data[at:at + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        at += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise SystemExit(f"gds_digest: FAIL {path} has no ENDLIB record")
    return sha.hexdigest()


for path in sys.argv[1:]:
    print(f"{digest(path)}  {path}")
