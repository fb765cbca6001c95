#!/usr/bin/env python3
# ============================================================================
# gds_dates.py : fixed dates in a merged GDS, so that it repeats byte for byte
# ============================================================================
"""Set every date of a GDS stream file to one fixed value, in place.

The merge writes the time of the merge into the library header (BGNLIB)
and into the header of every structure (BGNSTR), twelve 2-byte fields
each: the modification and the access date. Two merges of the same layout
therefore differ in those bytes alone. This script walks the stream record
by record and rewrites those 24 bytes of each such record with zeros, the
value that a stream writer gives when it writes no time. No other byte
changes, so the geometry, the cell names and the record order are those
of the merge.

Usage: gds_dates.py FILE.gds [FILE.gds ...]

It fails on a file that is not a whole stream: a record that runs past the
end, a length below four bytes or not even, a date record of another size,
or a stream with no BGNLIB or no ENDLIB.
"""

import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_BYTES = 24


def fix_dates(data):
    """Zero the dates of data (a bytearray) in place; return the count."""
    pos = 0
    dates = 0
    seen_bgnlib = False
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"record header cut off at byte {pos}")
        length = int.from_bytes(data[pos:pos + 2], "big")
        kind = data[pos + 2]
        if length < 4 or length % 2:
            raise ValueError(f"record of length {length} at byte {pos}")
        if pos + length > len(data):
            raise ValueError(f"record at byte {pos} runs past the end")
        if pos == 0 and kind != HEADER:
            raise ValueError("the stream does not start with a HEADER record")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of length {length} at byte {pos}")
            data[pos + 4:pos + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            dates += 1
            seen_bgnlib = seen_bgnlib or kind == BGNLIB
        pos += length
        if kind == ENDLIB:
            if not seen_bgnlib:
                raise ValueError("no BGNLIB record")
            if any(data[pos:]):
                raise ValueError(f"bytes other than padding after ENDLIB at byte {pos}")
            return dates
    raise ValueError("no ENDLIB record")


def main(paths):
    if not paths:
        print("usage: gds_dates.py FILE.gds [FILE.gds ...]", file=sys.stderr)
        return 2
    for path in paths:
        with open(path, "rb") as stream:
            data = bytearray(stream.read())
        try:
            dates = fix_dates(data)
        except ValueError as error:
            print(f"gds_dates: {path}: {error}", file=sys.stderr)
            return 1
        with open(path, "wb") as stream:
            stream.write(data)
        print(f"gds_dates: {path}: {dates} date records set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
