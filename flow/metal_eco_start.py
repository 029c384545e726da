#!/usr/bin/env python3
"""Start check of the metal-only ECO."""

import argparse
import hashlib
import os
import re
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR, ENDSTR = 0x00, 0x01, 0x04, 0x05, 0x07
LAST_RECORD_TYPE = 0x3B
LAST_DATA_TYPE = 0x06
DATED_LENGTH = 28
KEYS = ("commit", "def_sha256", "gds_content_sha256")


class StartError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_content_sha256(path):
    """sha256 of the GDS record stream up to ENDLIB, with the dates of BGNLIB and BGNSTR set to zero."""
    with open(path, "rb") as source:
        data = bytearray(source.read())
    size = len(data)
    offset = 0
    count = 0
    depth = 0
    end = None
    while offset < size:
        if offset + 4 > size:
            raise StartError(f"{path}: truncated record header at byte {offset}")
        length, record, kind = struct.unpack_from(">HBB", data, offset)
        if length < 4 or length % 2:
            raise StartError(f"{path}: record of length {length} at byte {offset}")
        if offset + length > size:
            raise StartError(f"{path}: truncated at byte {size}, inside a record of {length} bytes at byte {offset}")
        if record > LAST_RECORD_TYPE or kind > LAST_DATA_TYPE:
            raise StartError(f"{path}: unknown record type 0x{record:02x}{kind:02x} at byte {offset}")
        if count == 0 and record != HEADER:
            raise StartError(f"{path}: does not begin with a HEADER record")
        if count == 1 and record != BGNLIB:
            raise StartError(f"{path}: no BGNLIB record after the HEADER")

        # clear the modification and access dates
        if record in (BGNLIB, BGNSTR):
            if length != DATED_LENGTH:
                raise StartError(f"{path}: dated record of length {length} at byte {offset}")
            data[offset + 4:offset + length] = bytes(length - 4)

        # track the structures
        if record == BGNSTR:
            if depth:
                raise StartError(f"{path}: BGNSTR inside a structure at byte {offset}")
            depth = 1
        elif record == ENDSTR:
            if not depth:
                raise StartError(f"{path}: ENDSTR outside a structure at byte {offset}")
            depth = 0
        count += 1
        offset += length
        if record == ENDLIB:
            end = offset
            break

    if end is None:
        raise StartError(f"{path}: truncated, no ENDLIB record in {size} bytes")
    if depth:
        raise StartError(f"{path}: ENDLIB inside a structure")
    # Some writers pad the file to a block size with zero bytes after ENDLIB. Anything else is no GDS.
    if any(data[end:]):
        raise StartError(f"{path}: {size - end} bytes after ENDLIB that are not padding")
    return hashlib.sha256(memoryview(data)[:end]).hexdigest(), count


def read_digests(path):
    digests = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in KEYS:
                raise StartError(f"{path} line {number}: expected one of {', '.join(KEYS)} and a value")
            if words[0] in digests:
                raise StartError(f"{path} line {number}: {words[0]} given twice")
            if not re.fullmatch(r"[0-9a-f]{40}" if words[0] == "commit" else r"[0-9a-f]{64}", words[1]):
                raise StartError(f"{path} line {number}: {words[0]} {words[1]} is not a full hexadecimal digest")
            digests[words[0]] = words[1]
    missing = [key for key in KEYS if key not in digests]
    if missing:
        raise StartError(f"{path}: no {' or '.join(missing)}")
    return digests


def need(path, what):
    if not os.path.isfile(path):
        raise StartError(f"{what} {path} is missing")


def check(args):
    for path, what in ((args.digests, "digest file"), (args.def_file, "start DEF"), (args.gds, "start GDS")):
        need(path, what)
    expected = read_digests(args.digests)
    print(f"metal eco start: {args.digests} holds the start of commit {expected['commit'][:12]}")

    # the digest file must belong to the release
    if args.commit and not expected["commit"].startswith(args.commit.lower()):
        raise StartError(f"{args.digests} is for commit {expected['commit'][:12]}, not {args.commit}")

    # compare the DEF byte for byte
    actual = file_sha256(args.def_file)
    print(f"metal eco start: DEF sha256 {actual}")
    if actual != expected["def_sha256"]:
        raise StartError(f"the start DEF {args.def_file} has sha256 {actual}, "
                         f"but {args.digests} gives {expected['def_sha256']}")

    # compare the GDS without its dates
    actual, records = gds_content_sha256(args.gds)
    print(f"metal eco start: GDS content sha256 {actual} over {records} records")
    if actual != expected["gds_content_sha256"]:
        raise StartError(f"the start GDS {args.gds} has content sha256 {actual}, "
                         f"but {args.digests} gives {expected['gds_content_sha256']}")
    print(f"metal eco start: PASS the start matches {args.digests}")


def digest(args):
    for path in args.files:
        need(path, "file")
        raw = file_sha256(path)
        if path.endswith(".gds"):
            content, records = gds_content_sha256(path)
            print(f"{path}: sha256 {raw}, content sha256 {content} over {records} records")
        else:
            print(f"{path}: sha256 {raw}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="compare a start layout with its digest file")
    checking.add_argument("--digests", required=True)
    checking.add_argument("--def", dest="def_file", required=True)
    checking.add_argument("--gds", required=True)
    checking.add_argument("--commit", help="the release commit that the digest file must name")
    checking.set_defaults(run=check)
    printing = commands.add_parser("digest", help="print the sha256 of files, and the content sha256 of GDS files")
    printing.add_argument("files", nargs="+")
    printing.set_defaults(run=digest)
    args = parser.parse_args()
    try:
        args.run(args)
    except (StartError, OSError) as error:
        print(f"metal eco start: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
