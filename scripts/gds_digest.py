#!/usr/bin/env python3
# GDS digest without dates
"""Print the SHA-256 of each GDS file with the dates of its library and structures set to zero.

The GDS writer stamps the time of writing into every BGNLIB and BGNSTR record, so two writes of
the same layout differ in those bytes alone. The digest reads the stream record by record and
fails on a record that runs past the end of the file.

Usage: gds_digest.py GDS...
"""

import hashlib
import sys

DATED = {0x0102, 0x0502}

if len(sys.argv) < 2:
    sys.exit(__doc__)
for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_digest: {path}: a record header runs past the end at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length == 0:
            break
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path}: record of {length} bytes at byte {position} runs past the end")
        if kind in DATED:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        records += 1
    print(f"{hashlib.sha256(data).hexdigest()}  {path}  ({records} records, dates set to zero)")
