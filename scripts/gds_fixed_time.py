#!/usr/bin/env python3
"""GDS with a fixed time stamp"""

import argparse
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
INT16 = 0x02

# 1 January 2000, 00:00:00, for both the modification and the access time
FIXED_TIME = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def stamp(data):
    """Returns the stream with every library and structure time set to FIXED_TIME, and the count."""
    out = bytearray(data)
    position = 0
    stamped = 0
    first = True
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut off at byte {position}")
        length, record, kind = struct.unpack_from(">HBB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {position} runs past the end")
        if first and record != HEADER:
            raise ValueError("the stream does not start with a HEADER record")
        first = False
        if record in (BGNLIB, BGNSTR):
            if kind != INT16 or length != 4 + len(FIXED_TIME):
                raise ValueError(f"time record at byte {position} has {length} bytes of type {kind}")
            out[position + 4:position + length] = FIXED_TIME
            stamped += 1
        position += length
        if record == ENDLIB:
            break
    else:
        raise ValueError("the stream ends without an ENDLIB record")
    if stamped == 0:
        raise ValueError("no library or structure time found")
    return bytes(out[:position]) + data[position:], stamped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source, "rb") as stream:
        data = stream.read()
    try:
        result, stamped = stamp(data)
    except ValueError as error:
        print(f"FAIL GDS time: {args.source}: {error}")
        return 1
    with open(args.target, "wb") as stream:
        stream.write(result)
    print(f"GDS time: {stamped} library and structure times set to 2000-01-01 in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
