#!/usr/bin/env python3
# ============================================================================
# layout_digest.py    SHA-256 digests of final DEF and GDS
# ============================================================================

import argparse
import hashlib
import struct
import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


class Failure(Exception):
    pass


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def gds_digest(path):
    """Digest of a GDS stream with the dates of BGNLIB and BGNSTR zeroed.

    The stream writer stamps the library and every cell with the time of
    writing, so two builds of one layout differ only there. Every other
    byte is hashed as written.
    """
    data = path.read_bytes()
    digest = hashlib.sha256()
    position = 0
    dates = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise Failure(f"{path}: record header cut short at byte {position}")
        length, record_type = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise Failure(f"{path}: record of length {length} at byte {position} does not fit")
        record = data[position:position + length]
        if record_type in (BGNLIB, BGNSTR):
            if length != 28:
                raise Failure(f"{path}: date record of length {length} at byte {position}")
            record = record[:4] + bytes(24)
            dates += 1
        digest.update(record)
        position += length
        if record_type == ENDLIB:
            ended = True
            break
    if not ended:
        raise Failure(f"{path}: no end of library")
    if any(data[position:]):
        raise Failure(f"{path}: bytes other than padding after the end of library")
    if dates == 0:
        raise Failure(f"{path}: no library or cell dates found")
    return digest.hexdigest()


def digests(revision, folder):
    definition = folder / "6_final.def"
    stream = folder / "6_final.gds"
    for path in (definition, stream):
        if not path.is_file():
            raise Failure(f"{path} does not exist")
    return [
        (revision, "6_final.def", "file", file_digest(definition)),
        (revision, "6_final.gds", "file", file_digest(stream)),
        (revision, "6_final.gds", "dates_zeroed", gds_digest(stream)),
    ]


def read_expected(path):
    expected = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or len(fields[3]) != 64:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        expected[tuple(fields[:3])] = fields[3]
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="REVISION=FOLDER holding 6_final.def and 6_final.gds")
    parser.add_argument("--expect", type=Path, help="digests to compare with")
    parser.add_argument("--write", type=Path, help="file to write the digests to")
    arguments = parser.parse_args()

    try:
        rows = []
        for layout in arguments.layouts:
            if "=" not in layout:
                raise Failure(f"'{layout}' is not REVISION=FOLDER")
            revision, folder = layout.split("=", 1)
            rows += digests(revision, Path(folder))

        for row in rows:
            print(" ".join(row))

        if arguments.write:
            lines = ["# Written by scripts/layout_digest.py --write, read by make layout-digests",
                     "# The GDS file digest carries the writing time and is not compared"]
            lines += [" ".join(row) for row in rows]
            arguments.write.write_text("\n".join(lines) + "\n")

        if arguments.expect:
            expected = read_expected(arguments.expect)
            misses = 0
            # The raw GDS digest carries the writing time, so only the DEF
            # and the dated-zeroed GDS must match
            for revision, name, kind, value in rows:
                if kind == "file" and name.endswith(".gds"):
                    continue
                key = (revision, name, kind)
                if key not in expected:
                    print(f"layout digest: {' '.join(key)} has no expected value")
                    misses += 1
                elif expected[key] != value:
                    print(f"layout digest: {' '.join(key)} is {value}, expected {expected[key]}")
                    misses += 1
            if misses:
                raise Failure(f"{misses} digests differ from {arguments.expect}")
            print(f"layout digest: DEF and GDS of {len(arguments.layouts)} revisions equal {arguments.expect}")
    except Failure as failure:
        print(f"layout digest: FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
