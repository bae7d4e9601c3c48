#!/usr/bin/env python3
"""SHA-256 of final layouts and netlists, one line each.

usage: layout_digests.py FILE...
       layout_digests.py --check RECORD FILE...

With --check, each file's digest must equal the one that RECORD gives for
the same path, and a file that RECORD does not list fails.

A GDS file carries the time of its writing in its BGNLIB and BGNSTR
records, so those dates are read as zero. Every other file is taken byte
for byte.
"""
import hashlib
import struct
import sys

DATED_RECORDS = (0x01, 0x05)


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: cut off inside a record header")
            length, kind, data_type = struct.unpack(">HBB", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            data = stream.read(length - 4)
            if len(data) < length - 4:
                raise ValueError(f"{path}: cut off inside a record")
            if kind in DATED_RECORDS:
                data = bytes(len(data))
            digest.update(header)
            digest.update(data)
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def read_record(path):
    recorded = {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            digest, name = line.split(None, 1)
            recorded[name] = digest
    return recorded


def main(arguments):
    record = None
    if arguments[:1] == ["--check"]:
        if len(arguments) < 2:
            arguments = []
        else:
            record = read_record(arguments[1])
            arguments = arguments[2:]
    if not arguments:
        print("usage: layout_digests.py [--check RECORD] FILE...", file=sys.stderr)
        return 2
    failures = 0
    for path in arguments:
        digest = file_digest(path)
        print(f"{digest}  {path}")
        if record is None:
            continue
        if path not in record:
            print(f"FAIL {path} is not in the record")
            failures += 1
        elif record[path] != digest:
            print(f"FAIL {path} differs from the recorded build")
            failures += 1
    if record is not None:
        print(f"digests: {len(arguments) - failures} of {len(arguments)} files as recorded")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
