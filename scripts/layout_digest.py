#!/usr/bin/env python3
"""Digests of layout files, and their comparison with a list of expected digests.

A GDS stream is hashed with the modification and access times of its library and structures cleared, since the
writer stamps them with the time of the run. DEF and Verilog files are hashed as they are."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

GDS_TIMED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR
GDS_END_LIBRARY = 0x0400


def gds_digest(path):
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: broken record at byte {position}")
        record = data[position:position + length]
        if kind in GDS_TIMED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == GDS_END_LIBRARY:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library record")
    if any(data[position:]):
        raise ValueError(f"{path}: data after the end of the library")
    return digest.hexdigest()


def file_digest(path):
    if str(path).endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that the listed paths start from")
    parser.add_argument("--check", type=Path, help="list of expected digests, as written by --write")
    parser.add_argument("--write", type=Path, help="write the digests of the files to this list")
    parser.add_argument("--select", default="", help="check only the listed paths that start with this")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()

    if arguments.write:
        lines = [f"{file_digest(arguments.root / name)}  {name}" for name in arguments.files]
        header = [f"# written by scripts/layout_digest.py --write from the files under {arguments.root}"]
        arguments.write.write_text("\n".join(header + lines) + "\n")
        print("\n".join(lines))
        return 0

    if not arguments.check:
        parser.error("give --check or --write")
    failures = []
    entries = [line.split() for line in arguments.check.read_text().splitlines() if line and not line.startswith("#")]
    entries = [entry for entry in entries if len(entry) != 2 or entry[1].startswith(arguments.select)]
    if not entries:
        failures.append(f"{arguments.check} lists no digests")
    for entry in entries:
        if len(entry) != 2:
            failures.append(f"unread line in {arguments.check}: {' '.join(entry)}")
            continue
        expected, name = entry
        path = arguments.root / name
        try:
            actual = file_digest(path)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            continue
        verdict = "equal" if actual == expected else "DIFFERS"
        print(f"{name}: {verdict} ({actual[:16]})")
        if actual != expected:
            failures.append(f"{name} differs from the expected digest {expected[:16]}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: {len(entries)} files equal to {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
