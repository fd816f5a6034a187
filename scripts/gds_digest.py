#!/usr/bin/env python3
"""GDS digest without write times"""
import argparse
import hashlib
import struct
import sys

# Record types whose payload is two write times
TIMED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
END_LIBRARY = 0x0400


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    timed = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"{path}: the stream ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} runs past the end")
        if kind in TIMED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {TIMED_RECORDS[kind]} at byte {position} is {length} bytes, not 28")
            data[position + 4:position + 28] = bytes(24)
            timed += 1
        position += length
        if kind == END_LIBRARY:
            break
    return hashlib.sha256(data).hexdigest(), hashlib.sha256(open(path, "rb").read()).hexdigest(), timed


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of a GDS file with its write times set to zero")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            content, whole, timed = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: FAIL {error}")
            status = 1
            continue
        print(f"gds_digest: {path}: content {content}, file {whole}, {timed} time stamps cleared")
    return status


if __name__ == "__main__":
    sys.exit(main())
