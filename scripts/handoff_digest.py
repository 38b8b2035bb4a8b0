#!/usr/bin/env python3
"""Digests of a hand-off folder, written as a record or compared with one.

A GDS file carries its write time in the BGNLIB and BGNSTR records, so it is
digested with those times set to zero ("gds-content"), and a SPEF file its
extraction time in the *DATE line, so it is digested without that line
("spef-content"); every other file is digested whole ("sha256").
"""
import argparse
import hashlib
import os
import struct
import sys

TIMED_RECORDS = {0x01, 0x05}    # BGNLIB, BGNSTR
SKIPPED = {"MANIFEST.txt", "SHA256SUMS"}


def gds_content_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        chunk = data[position:position + length]
        if record in TIMED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        position += length
        if record == 0x04:      # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def spef_content_digest(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE "):
                dated += 1
                continue
            digest.update(line)
    if dated != 1:
        raise ValueError(f"{path}: {dated} *DATE lines, one expected")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return "gds-content", gds_content_digest(path)
    if path.endswith(".spef"):
        return "spef-content", spef_content_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return "sha256", digest.hexdigest()


def handoff_files(folder):
    names = []
    for root, _, files in os.walk(folder):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), folder)
            if relative not in SKIPPED:
                names.append(relative)
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--write", help="record to write")
    parser.add_argument("--header", default="", help="comment lines for a written record")
    parser.add_argument("--compare", help="record to compare with")
    parser.add_argument("--only", nargs="*", help="compare only these folders of the record")
    parser.add_argument("--files", nargs="*", help="compare only these files of the record")
    args = parser.parse_args()

    if args.write:
        with open(args.write, "w") as out:
            for line in args.header.splitlines():
                out.write(f"# {line}\n")
            for name in handoff_files(args.handoff):
                kind, value = file_digest(os.path.join(args.handoff, name))
                out.write(f"{kind} {value} {name}\n")
        return 0

    if not args.compare:
        parser.error("give --write or --compare")
    failed = 0
    compared = 0
    for line in open(args.compare):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        kind, value, name = line.split(" ", 2)
        if args.only and name.split("/")[0] not in args.only:
            continue
        if args.files and name not in args.files:
            continue
        path = os.path.join(args.handoff, name)
        if not os.path.exists(path):
            print(f"MISSING {name}")
            failed += 1
            continue
        now_kind, now_value = file_digest(path)
        compared += 1
        if (now_kind, now_value) != (kind, value):
            print(f"DIFFERS {name}: {kind} {value[:12]} recorded, {now_kind} {now_value[:12]} now")
            failed += 1
        else:
            print(f"same    {name} {value[:12]}")
    if compared == 0:
        print("FAIL: nothing compared")
        return 1
    if args.files and compared + failed < len(args.files):
        print(f"FAIL: {len(args.files)} files asked for, {compared + failed} in the record")
        return 1
    print(f"{compared} files compared, {failed} differ or are missing")
    print("hand-off digests: PASS" if failed == 0 else "hand-off digests: FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
