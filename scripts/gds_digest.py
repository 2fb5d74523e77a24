#!/usr/bin/env python3
# ==============================================================================
# gds_digest.py
# GDS stream digest without its date records
# ==============================================================================

# The writer stamps the library and every structure with the time of the
# run, so two builds of the same layout differ in those bytes alone. The
# digest reads every record and leaves the BGNLIB and BGNSTR dates out.

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def fail(message):
    print(f"gds_digest: FAIL, {message}")
    sys.exit(1)


def digest(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    digest = hashlib.sha256()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{path} ends inside a record header at byte {offset}")
        size, kind = struct.unpack(">HH", data[offset:offset + 4])
        if size < 4 or size % 2 or offset + size > len(data):
            fail(f"{path} has a bad record of {size} bytes at byte {offset}")
        body = data[offset + 4:offset + size]
        if kind in (BGNLIB, BGNSTR):
            body = b""
        digest.update(data[offset + 2:offset + 4] + body)
        offset += size
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        fail(f"{path} has no ENDLIB record")
    return digest.hexdigest()


if len(sys.argv) < 2:
    fail("usage: gds_digest.py GDS...")
for path in sys.argv[1:]:
    print(f"{digest(path)}  {path}")
