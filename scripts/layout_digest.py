#!/usr/bin/env python3
# Layout digests
import argparse
import hashlib
import struct
import sys

# GDS records that carry the write time: BGNLIB and BGNSTR
DATED = (0x0102, 0x0502)


def gds_digest(path):
    """SHA-256 of a GDS stream with the write times of the library and its cells set to zero."""
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
            dated += 1
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    if dated == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return digest.hexdigest(), dated


def main():
    parser = argparse.ArgumentParser(description="Print the SHA-256 of final DEF and GDS files, GDS write times cleared.")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.files:
        try:
            if path.endswith(".gds"):
                value, dated = gds_digest(path)
                note = f"GDS, {dated} write times cleared"
            else:
                with open(path, "rb") as handle:
                    value = hashlib.sha256(handle.read()).hexdigest()
                note = "as written"
        except (OSError, ValueError) as error:
            sys.exit(f"layout-digest: FAIL, {error}")
        print(f"layout-digest: {value}  {path} ({note})")


if __name__ == "__main__":
    main()
