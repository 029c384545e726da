#!/usr/bin/env python3
"""Bad start layouts for the metal-only ECO's start check."""

import argparse
import hashlib
import os
import re
import struct
import sys

BOUNDARY, XY, ENDEL = 0x08, 0x10, 0x11
SITE_WIDTH = 54


def move_instance(def_in, def_out, name):
    # shift one component by one site to the right
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
    moved = 0
    with open(def_in) as source, open(def_out, "w") as target:
        for line in source:
            found = pattern.match(line)
            if found:
                line = f"{found.group(1)}{int(found.group(2)) + SITE_WIDTH} {found.group(3)}{found.group(4)}\n"
                moved += 1
            target.write(line)
    if moved != 1:
        raise SystemExit(f"make cases: {name} placed {moved} times in {def_in}")
    print(f"make cases: {def_out} has {name} one site to the right")


def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            return
        yield offset, length, record
        offset += length


def move_shape(gds_in, gds_out):
    # move the last boundary of the file, which is in the top cell, by 4 database units in x
    with open(gds_in, "rb") as source:
        data = bytearray(source.read())
    last = None
    in_boundary = False
    for offset, length, record in records(data):
        if record == BOUNDARY:
            in_boundary = True
        elif record == XY and in_boundary:
            last = (offset, length)
        elif record == ENDEL:
            in_boundary = False
    if last is None:
        raise SystemExit(f"make cases: no boundary in {gds_in}")
    offset, length = last
    for point in range((length - 4) // 8):
        at = offset + 4 + 8 * point
        struct.pack_into(">i", data, at, struct.unpack_from(">i", data, at)[0] + 4)
    with open(gds_out, "wb") as target:
        target.write(data)
    print(f"make cases: {gds_out} has the boundary at byte {offset} moved by 4 units")


def redate(gds_in, gds_out):
    # give BGNLIB and every BGNSTR another date, as a later run of the same writer would
    with open(gds_in, "rb") as source:
        data = bytearray(source.read())
    stamped = 0
    for offset, length, record in records(data):
        if record in (0x01, 0x05):
            struct.pack_into(">12h", data, offset + 4, 2031, 6, 15, 12, 0, 0, 2031, 6, 15, 12, 0, 0)
            stamped += 1
    with open(gds_out, "wb") as target:
        target.write(data)
    print(f"make cases: {gds_out} has {stamped} records dated 2031-06-15")


def truncate(gds_in, gds_out):
    # keep the first half of the file, which ends inside a record
    size = os.path.getsize(gds_in) // 2 + 1
    with open(gds_in, "rb") as source, open(gds_out, "wb") as target:
        target.write(source.read(size))
    print(f"make cases: {gds_out} holds the first {size} bytes")


def read_digests(path):
    digests = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 2 and not words[0].startswith("#"):
                digests[words[0]] = words[1]
    for key in ("commit", "def_sha256", "gds_content_sha256"):
        if key not in digests:
            raise SystemExit(f"make cases: {path} has no {key}")
    return digests


def write_digests(path, title, lines):
    with open(path, "w") as target:
        target.write(f"# {title}\n")
        for key, value in lines:
            target.write(f"{key} {value}\n")
    print(f"make cases: {path} holds {title.lower()}")


def bad_digests(release, moved_def, out):
    # derive the bad digest files from the release's own, so that every release's start has its cases
    digests = read_digests(release)
    commit = digests["commit"]
    other_commit = format(int(commit, 16) ^ (0x8 << 156), "040x")
    with open(moved_def, "rb") as source:
        other_def = hashlib.sha256(source.read()).hexdigest()
    write_digests(os.path.join(out, "other_layout.digests"), "The release's commit with another layout's DEF",
                  [("commit", commit), ("def_sha256", other_def), ("gds_content_sha256", digests["gds_content_sha256"])])
    write_digests(os.path.join(out, "other_commit.digests"), "The release's layout under another commit",
                  [("commit", other_commit), ("def_sha256", digests["def_sha256"]),
                   ("gds_content_sha256", digests["gds_content_sha256"])])
    write_digests(os.path.join(out, "no_gds_digest.digests"), "The release's digests without the GDS line",
                  [("commit", commit), ("def_sha256", digests["def_sha256"])])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the start DEF")
    parser.add_argument("--gds", required=True, help="the start GDS")
    parser.add_argument("--digests", required=True, help="the release's digest file")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    parser.add_argument("--instance", default="spare_25_0", help="the component to move")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    move_instance(args.def_file, os.path.join(args.out, "moved_instance.def"), args.instance)
    bad_digests(args.digests, os.path.join(args.out, "moved_instance.def"), args.out)
    move_shape(args.gds, os.path.join(args.out, "moved_shape.gds"))
    redate(args.gds, os.path.join(args.out, "redated.gds"))
    truncate(args.gds, os.path.join(args.out, "truncated.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
