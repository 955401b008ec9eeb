#!/usr/bin/env python3
"""Digest of a GDS file with the write dates of its library and cells masked."""
import argparse
import hashlib
import struct
import sys

# Record types whose body is the file's or a cell's dates of change and access
DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()

failed = False
for path in arguments.gds:
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        print(f"gds digest: {path}: {error}")
        failed = True
        continue
    digest = hashlib.sha256()
    position = 0
    records = 0
    masked = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            break
        record = data[position:position + length]
        if kind in DATE_RECORDS:
            record = record[:4] + bytes(length - 4)
            masked += 1
        digest.update(record)
        position += length
        records += 1
        if kind == 0x0400:
            ended = True
            break
    if not ended or data[position:].strip(b"\0"):
        print(f"gds digest: {path}: no end of library after {records} records")
        failed = True
        continue
    print(f"gds digest: {path}: {digest.hexdigest()}, {records} records, {masked} dates masked")
sys.exit(1 if failed else 0)
