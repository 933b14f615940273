#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_dates.py  Fixed dates in a GDS library and its cells
# ------------------------------------------------------------------

import mmap
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

# 1970-01-01 00:00:00 as modification and access time
FIXED = struct.pack(">12h", 70, 1, 1, 0, 0, 0, 70, 1, 1, 0, 0, 0)


def main(path):
    with open(path, "r+b") as stream, mmap.mmap(stream.fileno(), 0) as data:
        position = 0
        dated = 0
        while position + 4 <= len(data):
            length = int.from_bytes(data[position:position + 2], "big")
            kind = data[position + 2]
            if length < 4:
                print(f"gds_dates: bad record of {length} bytes at {position}", file=sys.stderr)
                return 1
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    print(f"gds_dates: date record of {length} bytes at {position}", file=sys.stderr)
                    return 1
                data[position + 4:position + 28] = FIXED
                dated += 1
            if kind == ENDLIB:
                print(f"gds_dates: {dated} library and cell dates fixed in {path}")
                return 0
            position += length
    print(f"gds_dates: no end of library in {path}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
