#!/usr/bin/env python3
"""Mask comparison of two GDS files."""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CompareError(Exception):
    pass


def layer_names(properties_file, technology_file):
    """Names of GDS layers from the platform's KLayout files, and the layer numbers of the metal masks."""
    names = {}

    # drawing names from the layer properties
    try:
        root = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {properties_file}: {error}")
    for entry in root.iter("properties"):
        source = entry.findtext("source", "")
        name = entry.findtext("name", "")
        found = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        if found and name.strip():
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name.strip())
            names[(int(found.group(1)), int(found.group(2)))] = name

    # The DEF layer map of the technology names the routing layers and cuts as the router does (M2, V1), so
    # those names replace the drawing names.
    try:
        text = open(technology_file).read()
    except OSError as error:
        raise CompareError(f"cannot read the technology {technology_file}: {error}")
    metal = set()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
        if re.fullmatch(r"[MV]\d+", name.split(".")[0]):
            metal.add(int(layer))
    if not metal:
        raise CompareError(f"no metal or via layer in the DEF layer map of {technology_file}")
    return names, metal


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def text_set(layout, top, index):
    # Only the few top-level pin labels are texts, so these are compared flat.
    if not any(not cell.shapes(index).is_empty() and
               next(cell.shapes(index).each(db.Shapes.STexts), None) is not None for cell in layout.each_cell()):
        return set()
    texts = db.Texts(top.begin_shapes_rec(index))
    return {(text.string, text.x, text.y) for text in texts.each()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the released GDS")
    parser.add_argument("--after", required=True, help="the patched GDS")
    parser.add_argument("--properties", required=True, help="the platform's KLayout layer properties (.lyp)")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--out", required=True, help="the report")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--metal-only", action="store_true", help="fail if a layer other than a metal or via differs")
    args = parser.parse_args()
    started = time.time()

    try:
        names, metal = layer_names(args.properties, args.technology)

        # read both files
        print(f"mask compare: reading {args.before}")
        before, before_top = read_layout(args.before)
        print(f"mask compare: reading {args.after}")
        after, after_top = read_layout(args.after)
        if abs(before.dbu - after.dbu) > 1e-12:
            raise CompareError(f"database units differ: {before.dbu} um and {after.dbu} um")
        if before_top.name != after_top.name:
            raise CompareError(f"top cells differ: {before_top.name} and {after_top.name}")

        # every layer of either file must have a name
        layers = {}
        for layout, side in ((before, 0), (after, 1)):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
        unnamed = sorted(key for key in layers if key not in names)
        if unnamed:
            listed = " ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
            raise CompareError(f"no entry in the layer map for GDS layer {listed}")
        print(f"mask compare: {len(layers)} layers, read in {time.time() - started:.0f} s")

        # XOR the flattened shapes of each layer in a hierarchical store
        store = db.DeepShapeStore()
        store.threads = args.threads
        rows = []
        for key in sorted(layers, key=lambda key: (names[key], key)):
            index_before, index_after = layers[key]
            regions = []
            for layout, top, index in ((before, before_top, index_before), (after, after_top, index_after)):
                regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
            difference = regions[0] ^ regions[1]
            polygons = difference.count()
            area = difference.area() * before.dbu * before.dbu if polygons else 0
            texts = (text_set(before, before_top, index_before) if index_before is not None else set()) ^ \
                    (text_set(after, after_top, index_after) if index_after is not None else set())
            kind = "metal" if key[0] in metal else "base"
            rows.append((names[key], f"{key[0]}/{key[1]}", kind, polygons, area, len(texts)))
            if polygons or texts:
                print(f"mask compare: {names[key]} ({key[0]}/{key[1]}) differs, {polygons} polygons, "
                      f"{area:.4f} um2, {len(texts)} texts")
    except CompareError as error:
        print(f"mask compare: FAIL {error}")
        return 1
    elapsed = time.time() - started

    # write the report
    changed = [row for row in rows if row[3] or row[5]]
    base_changed = [row for row in changed if row[2] == "base"]
    with open(args.out, "w") as report:
        report.write(f"before {args.before}\nafter  {args.after}\ntop cell {before_top.name}, "
                     f"{len(rows)} layers, compared in {elapsed:.0f} s on {args.threads} threads\n\n")
        report.write(f"{'layer':<16} {'gds':>7}  {'class':<5}  {'result':<7}  {'xor_polygons':>12}  "
                     f"{'xor_area_um2':>12}  {'texts_differing':>15}\n")
        for name, number, kind, polygons, area, texts in rows:
            result = "differs" if polygons or texts else "same"
            report.write(f"{name:<16} {number:>7}  {kind:<5}  {result:<7}  {polygons:>12}  {area:>12.4f}  {texts:>15}\n")
        report.write("\n")
        report.write(f"layers that differ: {' '.join(row[0] for row in changed) or 'none'}\n")
        report.write(f"base layers that differ: {' '.join(row[0] for row in base_changed) or 'none'}\n")

    print(f"mask compare: wrote {args.out}")
    print(f"mask compare: {len(changed)} of {len(rows)} layers differ "
          f"({' '.join(row[0] for row in changed) or 'none'}), in {elapsed:.0f} s")
    if args.metal_only and base_changed:
        print(f"mask compare: FAIL base layers differ: {' '.join(row[0] for row in base_changed)}")
        return 1
    print("mask compare: PASS" + (", no base layer differs" if args.metal_only else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
