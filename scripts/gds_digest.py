#!/usr/bin/env python3
"""sha256 of GDS files with the dates of the library and cell headers set to zero.

The GDS merge writes no dates since release 2.1; builds from before then carry them.
With the dates zeroed, a GDS from before and one from after compare by digest.
"""
import argparse
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record at byte {offset} has length {length}")
        record = bytearray(data[offset:offset + length])
        if record[2] in (BGNLIB, BGNSTR):
            record[4:28] = bytes(24)   # modification and access dates, 12 two-byte fields
        sha.update(record)
        offset += length
        if record[2] == 0x04:          # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
