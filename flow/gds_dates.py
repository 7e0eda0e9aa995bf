#!/usr/bin/env python3
"""Set the dates of every BGNLIB and BGNSTR record in a GDSII file to one fixed value, or check them."""

import argparse
import mmap
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
# the Unix epoch, so that no reader takes it for the day of a build
FIXED_DATE = (1970, 1, 1, 0, 0, 0)
DATES = struct.pack(">12h", *FIXED_DATE, *FIXED_DATE)
HEADER = struct.Struct(">HB")


def stamp(date):
    return "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*date)


def dated_records(data):
    position = 0
    end = len(data)
    header = HEADER.unpack_from
    while position + 4 <= end:
        length, kind = header(data, position)
        if length < 4 or length % 2:
            raise ValueError(f"bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            yield kind, position + 4
        elif kind == ENDLIB:
            return
        position += length
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--check", action="store_true", help="only report dates that differ from the fixed one")
    args = parser.parse_args()

    if os.path.getsize(args.gds) < 4:
        print(f"FAIL {args.gds} is empty")
        return 1

    with open(args.gds, "rb" if args.check else "r+b") as stream:
        access = mmap.ACCESS_READ if args.check else mmap.ACCESS_WRITE
        with mmap.mmap(stream.fileno(), 0, access=access) as data:
            counts = {BGNLIB: 0, BGNSTR: 0}
            differing = 0
            try:
                for kind, start in dated_records(data):
                    counts[kind] += 1
                    if data[start:start + 24] == DATES:
                        continue
                    differing += 1
                    if args.check and differing <= 3:
                        print(f"date {stamp(struct.unpack_from('>6h', data, start))} at byte {start}")
                    if not args.check:
                        data[start:start + 24] = DATES
            except ValueError as error:
                print(f"FAIL {args.gds}: {error}")
                return 1
            if not args.check:
                data.flush()

    if counts[BGNLIB] != 1:
        print(f"FAIL {args.gds} holds {counts[BGNLIB]} BGNLIB records")
        return 1

    fixed = stamp(FIXED_DATE)
    records = f"{counts[BGNLIB]} BGNLIB and {counts[BGNSTR]} BGNSTR records"
    if not args.check:
        print(f"set {differing} of {records} to {fixed}")
        return 0
    if differing:
        print(f"FAIL {differing} of {records} dated other than {fixed}")
        return 1
    print(f"PASS all {records} dated {fixed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
