#!/usr/bin/env python3
"""Set the modification and access dates of a GDS library and its cells to zero, in place."""

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "r+b") as handle:
        data = bytearray(handle.read())
        offset = 0
        stamps = 0
        ended = False
        while offset < len(data):
            if offset + 4 > len(data):
                sys.exit("FAIL: %s: record header cut short at byte %d" % (path, offset))
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > len(data):
                sys.exit("FAIL: %s: record of %d bytes at byte %d runs past the end" % (path, length, offset))
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    sys.exit("FAIL: %s: date record of %d bytes at byte %d, wanted 28" % (path, length, offset))
                data[offset + 4:offset + 28] = bytes(24)
                stamps += 1
            offset += length
            if kind == ENDLIB:
                ended = True
                break
        if not ended:
            sys.exit("FAIL: %s: no ENDLIB record" % path)
        handle.seek(0)
        handle.write(data)
    print("gds_dates.py: %d library and cell dates set to zero in %s" % (stamps, path))


if __name__ == "__main__":
    main()
