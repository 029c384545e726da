#!/usr/bin/env python3
"""GDS of the final layout: the routed DEF with the kit's cell layouts as instances."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map. The LEF files are named here in full, because the
    # technology file counts its own LEF paths from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.each_child_cell()}

    # Replace each cell's abstract by its layout from the kit.
    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        names = {cell.name for cell in library.each_cell()}
        drawn |= names & used
        load = db.LoadLayoutOptions()
        load.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        print(f"gds: merging {gds} ({len(names & used)} cells in use)")
        layout.read(gds, load)

    # Every placed cell needs a layout, except those allowed to stay abstracts and the DEF's own vias.
    missing = []
    for name in sorted(used - drawn):
        cell = layout.cell(name)
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            print(f"gds: {name} keeps its LEF abstract")
        elif cell.child_cells() == 0 and name.upper().startswith("VIA"):
            continue
        else:
            missing.append(name)
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    # Drop the kit's cells that the design doesn't use.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    if len(layout.top_cells()) != 1:
        names = " ".join(cell.name for cell in layout.top_cells())
        print(f"gds: expected one top cell, found {names}", file=sys.stderr)
        return 1

    # Write no dates into BGNLIB and BGNSTR, so that the same DEF gives the same GDS byte for byte.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}, top cell {top.name}, {len(used)} cells in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
