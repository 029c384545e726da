#!/usr/bin/env python3
# Congestion map and channel summary

import argparse
import csv
import re
import statistics
import struct
import sys
import zlib


def read_srams(def_file, lef_files):
    sizes = {}
    for lef in lef_files:
        with open(lef) as file:
            for match in re.finditer(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", file.read(), re.S | re.M):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    with open(def_file) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    srams = []
    for match in re.finditer(r"- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            srams.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, sorted(srams)


def colour(value):
    # blue through green and yellow to red as usage rises to capacity, and purple beyond it
    if value > 100:
        return (160, 0, 200)
    stops = [(0, (20, 30, 120)), (40, (30, 150, 90)), (70, (240, 220, 40)), (90, (250, 120, 20)), (100, (220, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="usage of each routing cell, from gui::dump_heatmap")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    parser.add_argument("--label", default="congestion map", help="what the table holds, for the report's lines")
    args = parser.parse_args()

    # usage by routing cell
    cells = []
    with open(args.table) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or len(header) != 5:
            print(f"{args.label}: FAIL {args.table} has no table of five columns")
            return 1
        for number, row in enumerate(reader, start=2):
            try:
                cells.append(tuple(float(value) for value in row))
            except ValueError:
                print(f"{args.label}: FAIL line {number} of {args.table} does not parse")
                return 1
    if not cells:
        print(f"{args.label}: FAIL {args.table} is empty")
        return 1
    die, srams = read_srams(args.def_file, args.lef)
    if not srams or len(srams) % 2:
        print(f"{args.label}: FAIL {len(srams)} SRAMs found in {args.def_file}, not pairs")
        return 1

    # picture, north up, SRAMs outlined in white
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = [(0, 0, 0)] * (width * height)
    for x0, y0, x1, y1, value in cells:
        shade = colour(value)
        for row in range(int(y0 * args.scale), min(height, int(y1 * args.scale) + 1)):
            start = (height - 1 - row) * width
            for column in range(int(x0 * args.scale), min(width, int(x1 * args.scale) + 1)):
                pixels[start + column] = shade
    for x0, y0, x1, y1 in srams:
        for column in range(int(x0 * args.scale), min(width, int(x1 * args.scale) + 1)):
            for row in (int(y0 * args.scale), int(y1 * args.scale)):
                pixels[(height - 1 - min(row, height - 1)) * width + column] = (255, 255, 255)
        for row in range(int(y0 * args.scale), min(height, int(y1 * args.scale) + 1)):
            for column in (int(x0 * args.scale), int(x1 * args.scale)):
                pixels[(height - 1 - row) * width + min(column, width - 1)] = (255, 255, 255)
    write_png(args.out, pixels, width, height)
    print(f"{args.label}: wrote {args.out}, {width} x {height} pixels")

    # channels between the SRAMs of each pair, west to east
    unit = "routing cells" if args.label == "congestion map" else "bins"
    print(f"{args.label}: {len(cells)} {unit}, mean {statistics.mean(c[4] for c in cells):.1f}%, "
          f"max {max(c[4] for c in cells):.1f}%, {sum(c[4] > 100 for c in cells)} over capacity")
    for pair in range(len(srams) // 2):
        west, east = srams[2 * pair], srams[2 * pair + 1]
        inside = [c[4] for c in cells if c[0] >= west[2] - 0.3 and c[2] <= east[0] + 0.3
                  and c[1] >= west[1] and c[3] <= west[3]]
        if not inside:
            print(f"{args.label}: FAIL no routing cell in the channel of pair {pair}")
            return 1
        print(f"{args.label}: channel of pair {pair}, {east[0] - west[2]:.3f} um wide: {len(inside)} cells, "
              f"mean {statistics.mean(inside):.1f}%, max {max(inside):.1f}%, {sum(v > 90 for v in inside)} over 90%, "
              f"{sum(v > 100 for v in inside)} over capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
