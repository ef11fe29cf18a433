#!/usr/bin/env python3
"""Hashes of a layout's DEF, netlist and GDS, the GDS without its write dates, against a record."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records whose data start with the twelve date words
DATED = {0x01, 0x05}


def gds_hash(path):
    digest = hashlib.sha256()
    ended = False
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path} ends inside a record header")
            length, record = struct.unpack(">HB", header[:3])
            if length < 4:
                raise ValueError(f"{path} holds a record of length {length}")
            data = handle.read(length - 4)
            if len(data) != length - 4:
                raise ValueError(f"{path} ends inside a record")
            if record in DATED:
                data = bytes(24) + data[24:]
            digest.update(header + data)
            if record == 0x04:
                ended = True
                break
    if not ended:
        raise ValueError(f"{path} ends before its library does")
    return digest.hexdigest()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_hashes(folder):
    folder = Path(folder)
    return {
        "final.def": file_hash(folder / "final.def"),
        "final.v": file_hash(folder / "final.v"),
        "final.gds": gds_hash(folder / "final.gds"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="lines of build, file and sha256")
    parser.add_argument("layouts", nargs="+", help="build=folder of final.def, final.v and final.gds")
    parser.add_argument("--write", action="store_true", help="write the record from the layouts")
    arguments = parser.parse_args()

    found = {}
    for item in arguments.layouts:
        build, _, folder = item.partition("=")
        try:
            for name, value in layout_hashes(folder).items():
                found[(build, name)] = value
        except (OSError, ValueError) as error:
            print(f"FAIL layout hash: {error}")
            return 1
    if arguments.write:
        lines = [f"{build} {name} {value}" for (build, name), value in sorted(found.items())]
        Path(arguments.record).write_text("\n".join(lines) + "\n")
        print(f"written {arguments.record}: {len(lines)} hashes")
        return 0

    record = {}
    for line in Path(arguments.record).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        build, name, value = line.split()
        record[(build, name)] = value
    failed = 0
    for key, value in sorted(found.items()):
        if key not in record:
            print(f"FAIL layout hash: {key[0]} {key[1]} is not in the record")
            failed += 1
        elif record[key] != value:
            print(f"FAIL layout hash: {key[0]} {key[1]} is {value[:16]}, the record holds {record[key][:16]}")
            failed += 1
        else:
            print(f"PASS layout hash: {key[0]} {key[1]} {value[:16]}")
    missing = {build for build, _ in record} - {build for build, _ in found}
    if missing:
        print(f"FAIL layout hash: no layout given for {', '.join(sorted(missing))}")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
