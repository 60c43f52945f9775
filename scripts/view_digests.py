#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records that carry dates: BGNLIB and BGNSTR, twelve 16-bit fields each
DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"views: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"views: {path} has a record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def digest_of(path):
    if path.endswith(".gds"):
        return "gds-dates-masked:" + gds_digest(path)
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compare", help="a record written by this script")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    digests = {Path(view).name: digest_of(view) for view in arguments.views}
    if not arguments.compare:
        print("# the lane's views of release 1.2, written by make LEVEL=bpa_top_eco lane-digests")
        for name, value in sorted(digests.items()):
            print(f"{value}  {name}")
        return

    recorded = {}
    for line in Path(arguments.compare).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"views: unparsed line in {arguments.compare}: {line}")
        recorded[fields[1]] = fields[0]
    failed = 0
    for name in sorted(set(recorded) | set(digests)):
        if name not in digests:
            print(f"FAIL {name}: in the record, not built")
            failed += 1
        elif name not in recorded:
            print(f"FAIL {name}: built, not in the record")
            failed += 1
        elif recorded[name] != digests[name]:
            print(f"FAIL {name}: differs from the record")
            failed += 1
        else:
            print(f"PASS {name}: equals the record")
    print(f"{len(digests) - failed} of {len(set(recorded) | set(digests))} views equal the record")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
