#!/usr/bin/env python3
"""Picture of the layout with the spare-cell clusters marked."""

import argparse
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay


def cluster_boxes(def_file):
    """Bounding box of each spare cluster, in microns, from the DEF's placed components."""
    units = 1000.0
    corners = defaultdict(list)
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(r"\s*- (spare_(\d+)_\d+) \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                corners[int(found.group(2))].append((int(found.group(3)) / units, int(found.group(4)) / units))
    boxes = {}
    for cluster, points in corners.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        boxes[cluster] = (min(xs), min(ys), max(xs), max(ys))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=3.0, help="microns drawn around each cluster")
    parser.add_argument("--layers", nargs="+", type=int, default=[20, 30, 40, 50, 60, 70],
                        help="GDS layers shown under the marks: M2 to M7, the signal layers")
    args = parser.parse_args()

    # find the clusters
    boxes = cluster_boxes(args.def_file)
    if not boxes:
        raise SystemExit(f"spares picture: no spare cells in {args.def_file}")
    print(f"spares picture: {len(boxes)} clusters in {args.def_file}")

    # draw each cluster as a filled box on a layer of its own, over the signal wires alone
    view = lay.LayoutView()
    view.load_layout(args.gds)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    marker = layout.layer(db.LayerInfo(1000, 0, "spare clusters"))
    for lx, ly, ux, uy in boxes.values():
        margin = args.margin
        top.shapes(marker).insert(db.DBox(lx - margin, ly - margin, ux + margin, uy + margin))
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        shown = properties.source_datatype == 0 and properties.source_layer in args.layers
        if properties.visible != shown:
            properties.visible = shown
            view.set_layer_properties(layers, properties)
        if properties.source_layer == 1000 and properties.source_datatype == 0:
            properties.visible = True
            properties.fill_color = 0xff2020
            properties.frame_color = 0xff2020
            properties.dither_pattern = 0
            properties.width = 2
            view.set_layer_properties(layers, properties)
        layers.next()

    # render the whole die
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.save_image(args.out, args.width, height)
    print(f"spares picture: wrote {args.out}, {args.width} x {height}")


if __name__ == "__main__":
    main()
