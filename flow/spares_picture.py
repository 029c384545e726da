#!/usr/bin/env python3
"""Picture of the layout with the spare-cell clusters marked."""

import argparse
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# marker layers and their colours
CLUSTER, SPARE_IN_START, SPARE_TAKEN, LEGEND_TEXT = 1000, 1001, 1002, 1003
COLOURS = {CLUSTER: 0xff2020, SPARE_IN_START: 0xffa000, SPARE_TAKEN: 0xffffff, LEGEND_TEXT: 0xffffff}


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


def spare_nets(def_file):
    """Nets of every spare cell's pins, and the tie nets, from the DEF's NETS section."""
    pins = defaultdict(dict)
    ties = set()
    net = None
    in_nets = False
    connection = re.compile(r"\( ((?:tie_)?spare_\d+_\d+) (\S+) \)")
    with open(def_file) as source:
        for line in source:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if "spare_" not in line:
                continue
            for inst, pin in connection.findall(line):
                if inst.startswith("tie_"):
                    ties.add(net)
                else:
                    pins[inst][pin] = net
    if not in_nets:
        raise SystemExit(f"spares picture: no NETS section in {def_file}")
    return pins, ties


def spares_in_use(def_file):
    """Spares with a pin on a net other than a tie net."""
    pins, ties = spare_nets(def_file)
    return {inst for inst, nets in pins.items() if any(net not in ties for net in nets.values())}


def spare_places(def_file):
    units = 1000.0
    places = {}
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(r"\s*- (spare_\d+_\d+) \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[found.group(1)] = (int(found.group(2)) / units, int(found.group(3)) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=3.0, help="microns drawn around each cluster")
    parser.add_argument("--layers", nargs="+", type=int, default=[20, 30, 40, 50, 60, 70],
                        help="GDS layers shown under the marks: M2 to M7, the signal layers")
    parser.add_argument("--patched-def", help="a patched DEF whose spares in use are marked against --def")
    parser.add_argument("--mark", type=float, default=4.0, help="side in microns of the mark of a spare in use")
    args = parser.parse_args()

    # find the clusters
    boxes = cluster_boxes(args.def_file)
    if not boxes:
        raise SystemExit(f"spares picture: no spare cells in {args.def_file}")
    print(f"spares picture: {len(boxes)} clusters in {args.def_file}")

    # find the spares in use, in the start and after the patch
    marks = {}
    if args.patched_def:
        places = spare_places(args.patched_def)
        before = spares_in_use(args.def_file)
        after = spares_in_use(args.patched_def)
        taken = sorted(after - before)
        print(f"spares picture: {len(before)} spares in use in {args.def_file}")
        print(f"spares picture: {len(taken)} spares taken in {args.patched_def}: {' '.join(taken) or 'none'}")
        for name in sorted(before - after):
            print(f"spares picture: {name} is in use in the start but free in {args.patched_def}")
        marks = {SPARE_IN_START: sorted(before & after), SPARE_TAKEN: taken}

    # draw each cluster as a filled box on a layer of its own, over the signal wires alone
    view = lay.LayoutView()
    view.load_layout(args.gds)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    die = top.dbbox()
    marker = layout.layer(db.LayerInfo(CLUSTER, 0, "spare clusters"))
    for lx, ly, ux, uy in boxes.values():
        margin = args.margin
        top.shapes(marker).insert(db.DBox(lx - margin, ly - margin, ux + margin, uy + margin))

    # mark each spare in use with a square over its cluster
    half = args.mark / 2
    for layer, names in marks.items():
        shapes = top.shapes(layout.layer(db.LayerInfo(layer, 0)))
        for name in names:
            x, y = places[name]
            shapes.insert(db.DBox(x - half, y - half, x + half, y + half))

    # Put the legend below the die, right of the scale bar that the view draws in its lower left corner.
    if marks:
        generator = db.TextGenerator.default_generator()
        size = die.height() / 30
        text_layer = layout.layer(db.LayerInfo(LEGEND_TEXT, 0))
        x = die.left + die.width() / 8
        y = die.bottom - 2.5 * size
        for layer, label in ((CLUSTER, "spare cluster"), (SPARE_IN_START, "spare in use in the start"),
                             (SPARE_TAKEN, "spare taken by the patch")):
            top.shapes(layout.layer(db.LayerInfo(layer, 0))).insert(db.DBox(x, y, x + size, y + size))
            words = generator.text(label, layout.dbu, size * 0.8)
            words.move(db.Vector(int((x + 1.5 * size) / layout.dbu), int((y + 0.1 * size) / layout.dbu)))
            top.shapes(text_layer).insert(words)
            x += (len(label) * 0.6 + 4) * size

    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        shown = properties.source_datatype == 0 and properties.source_layer in args.layers
        if properties.visible != shown:
            properties.visible = shown
            view.set_layer_properties(layers, properties)
        if properties.source_layer in COLOURS and properties.source_datatype == 0:
            properties.visible = True
            properties.fill_color = COLOURS[properties.source_layer]
            properties.frame_color = COLOURS[properties.source_layer]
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
