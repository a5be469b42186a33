#!/usr/bin/env python3
"""Set the library and structure dates of a GDS file to a fixed value, in place."""
import argparse
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# 1 January 1970, twice (modification and access)
FIXED = struct.pack(">12H", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def fix_dates(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        dates = 0
        record_types = []
        while offset < len(data):
            if offset + 4 > len(data):
                raise ValueError(f"{path}: record header cut off at byte {offset}")
            length, record_type = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > len(data):
                raise ValueError(f"{path}: record of length {length} at byte {offset}")
            record_types.append(record_type)
            if record_type in (BGNLIB, BGNSTR):
                if length != 4 + len(FIXED):
                    raise ValueError(f"{path}: date record of length {length} at byte {offset}")
                data[offset + 4:offset + length] = FIXED
                dates += 1
            offset += length
            if record_type == ENDLIB:
                break
        if not record_types or record_types[0] != HEADER or BGNLIB not in record_types or record_types[-1] != ENDLIB:
            raise ValueError(f"{path}: not a complete GDS library")
        stream.seek(0)
        stream.write(data)
    return dates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    options = parser.parse_args()
    for path in options.gds:
        try:
            dates = fix_dates(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"{path}: {dates} dates set to 1970-01-01")
    return 0


if __name__ == "__main__":
    sys.exit(main())
