#!/usr/bin/env python3
"""Bad copies of a GDS for the mask comparison."""

import argparse
import os
import sys

import klayout.db as db

# layers of the copies with one shape more: a routing layer, a base layer and one the layer map lacks
ADDED = {"added_metal.gds": (60, 0), "added_base.gds": (11, 0), "unnamed_layer.gds": (255, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the released GDS")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # add one 1 um square at the centre of the die
    for name, (layer, datatype) in ADDED.items():
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        centre = top.dbbox().center()
        box = db.DBox(centre.x - 0.5, centre.y - 0.5, centre.x + 0.5, centre.y + 0.5)
        top.shapes(layout.layer(layer, datatype)).insert(box)
        path = os.path.join(args.out, name)
        layout.write(path)
        print(f"make cases: {path} has a square of 1 um2 more on {layer}/{datatype} at {box}")

    # keep the first half of the file
    path = os.path.join(args.out, "truncated.gds")
    size = os.path.getsize(args.gds) // 2 + 1
    with open(args.gds, "rb") as source, open(path, "wb") as target:
        target.write(source.read(size))
    print(f"make cases: {path} holds the first {size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
