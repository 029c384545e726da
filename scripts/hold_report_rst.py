#!/usr/bin/env python3
# Hold report document

import argparse
import csv
import glob
import os
import re
import subprocess
import sys

COLUMNS = ["corner", "mode", "class", "place", "worst_hold_slack_ps", "endpoints_below_0", "hold_buffers",
           "buffer_area_um2", "buffer_share_pct", "note"]
FUNC_CLASSES = ["fc_clk_to_fc_clk", "fc_clk2_to_fc_clk2", "ring_clk_to_ring_clk", "fc_clk_to_fc_clk2",
                "fc_clk2_to_fc_clk", "sram_pins", "ring_sync_first_stage", "west_ports", "east_ports", "north_ports",
                "south_ports", "scan_ports", "all"]
SHIFT_CLASSES = ["scan_shift", "shift_functional", "all"]
CLASS_TITLES = {
    "fc_clk_to_fc_clk": "fc_clk to fc_clk",
    "fc_clk2_to_fc_clk2": "fc_clk2 to fc_clk2",
    "ring_clk_to_ring_clk": "ring_clk to ring_clk",
    "fc_clk_to_fc_clk2": "fc_clk to fc_clk2",
    "fc_clk2_to_fc_clk": "fc_clk2 to fc_clk",
    "sram_pins": "SRAM pins",
    "ring_sync_first_stage": "Ring synchronizers",
    "west_ports": "West ports",
    "east_ports": "East ports",
    "north_ports": "North ports",
    "south_ports": "South ports",
    "scan_ports": "Scan ports",
    "scan_shift": "Scan shift",
    "shift_functional": "Functional ends",
    "all": "All paths",
}


def fail(text):
    print(f"hold report: FAIL {text}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no table at {path}")
    rows = {}
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} has the header {header}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {number} has {len(row)} fields, not {len(COLUMNS)}")
            entry = dict(zip(COLUMNS, row))
            key = (entry["corner"], entry["mode"], entry["class"], entry["place"])
            if key in rows:
                fail(f"{path} line {number} repeats {key}")
            rows[key] = entry
    return rows


def places_of(pairs):
    """Name the channel of each SRAM pair and the gaps between pairs, west to east, then the logic band."""
    places = []
    for pair in range(1, pairs + 1):
        places.append(f"channel_{pair}")
        if pair < pairs:
            places.append(f"gap_{pair}")
    return places + ["logic_band"]


def expected_keys(corners, places):
    keys = []
    for corner in corners:
        keys += [(corner, "func", name, "all") for name in FUNC_CLASSES]
        keys += [(corner, "shift", name, "all") for name in SHIFT_CLASSES + ["other"]]
        keys += [(corner, mode, "scan_hops", "all") for mode in ("func", "shift")]
        keys += [(corner, "shift", "scan_shift", place) for place in places]
    return keys


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--scan-hop-limit", type=int, required=True)
    parser.add_argument("--pairs", type=int, required=True, help="SRAM pairs in the row")
    arguments = parser.parse_args()
    corners = arguments.corners.split()
    places = places_of(arguments.pairs)
    output = os.path.join(arguments.folder, "hold_report.rst")
    print(f"hold report: writing {output}")

    # table rows and failure lines
    rows = read_table(os.path.join(arguments.folder, os.path.basename(arguments.folder) + ".csv"))
    missing = [key for key in expected_keys(corners, places) if key not in rows]
    if missing:
        fail(f"the table lacks {len(missing)} rows, first {','.join(missing[0])}")
    failures = []
    for log in sorted(glob.glob(os.path.join(arguments.folder, "*.log"))):
        with open(log) as text:
            for line in text:
                found = re.match(r"hold report: FAIL (.*)", line.rstrip())
                if found and not re.fullmatch(r"\(\d+\)", found.group(1)):
                    failures.append(f"{os.path.basename(log)[:-4].replace('_', ' at ')}: {found.group(1)}")
    spare_lists = set()
    for mode in ("func", "shift"):
        for corner in corners:
            log = os.path.join(arguments.folder, f"{mode}_{corner}.log")
            found = None
            if os.path.isfile(log):
                with open(log) as text:
                    found = re.search(r"^hold report: spare hold buffers: (\d+) \(([^)]*)\)$", text.read(), re.M)
            if not found:
                fail(f"no count of spare hold buffers in {log}")
            names = tuple(found.group(2).split())
            if len(names) != int(found.group(1)):
                fail(f"{log} counts {found.group(1)} spare hold buffers but names {len(names)}")
            spare_lists.add(names)
    if len(spare_lists) != 1:
        fail("the spare hold buffers differ between sessions")
    spares = spare_lists.pop()
    print(f"hold report: spare hold buffers: {len(spares)} ({' '.join(spares)})")
    if arguments.status == 0 and failures:
        fail("the sessions printed failures, but the check passed")
    if arguments.status != 0 and not failures:
        failures.append("a session failed without a reason in its log")

    # source of the figures
    commit = git("rev-parse", "--short", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += " with uncommitted changes"
    parasitics = {rows[key]["note"] for key in rows if key[3] == "all" and key[2] not in ("other", "all", "scan_hops")}
    if parasitics == {"parasitics extracted"}:
        source = f"with parasitics from ``{arguments.spef}``"
    else:
        source = "with parasitics " + " and ".join(sorted(text.replace("parasitics ", "") for text in parasitics))
    verdict = "The check passed." if arguments.status == 0 else "The check failed."

    lines = [
        "=" * 26,
        "Okeechobee-FCX hold report",
        "=" * 26,
        "",
        f"This report was generated by ``make hold-report`` from the layout ``{arguments.layout}``",
        f"{source}, at commit {commit}, for the run ``{arguments.run}``. {verdict}",
        f"Every hold slack must be at least 0 ps, hold buffers must stay within {100 * arguments.limit:g}% of the",
        f"standard-cell area, at most {arguments.scan_hop_limit} of them may stand on scan shift hops, every hold",
        "buffer must serve a class in one of the two modes, and no hold buffer on a scan shift path may stand",
        "in an SRAM channel.",
        "The classes, and how each hold buffer is attributed to them, are described in the",
        "Okeechobee-FCX checks guide, section Hold report.",
        "",
    ]
    if failures:
        lines += [heading("Failures", "="), ""]
        lines += [f"* {line}" for line in failures]
        lines.append("")

    # classes by corner
    lines += [heading("Hold by path class", "="), "",
              "A buffer that serves several classes counts in each of them, so the class rows add up to more",
              "than the total. Area shares are of the standard-cell area. In shift mode, functional ends are",
              "the inputs of registers, clock gates and SRAMs and the output ports that are not on a scan chain.",
              ""]
    table = []
    for mode, names in (("func", FUNC_CLASSES), ("shift", SHIFT_CLASSES)):
        for name in names:
            for corner in corners:
                row = rows[(corner, mode, name, "all")]
                slack = row["worst_hold_slack_ps"] or "no timed path"
                below = row["endpoints_below_0"] or "no timed path"
                table.append([CLASS_TITLES[name], mode, corner, slack, below, row["hold_buffers"],
                              row["buffer_area_um2"], row["buffer_share_pct"]])
    lines += [simple_table(["Class", "Mode", "Corner", "Worst slack (ps)", "Endpoints below 0", "Hold buffers",
                            "Area (um2)", "Share (%)"], table), ""]

    # shift buffers by place
    place_rows = {}
    for corner in corners:
        counts = [(rows[(corner, "shift", "scan_shift", place)]["hold_buffers"],
                   rows[(corner, "shift", "scan_shift", place)]["buffer_area_um2"]) for place in places]
        place_rows.setdefault(tuple(counts), []).append(corner)
    if len(place_rows) != 1:
        fail("the shift hold buffers by place differ between corners")
    reference = corners[-1]
    lines += [heading("Shift hold buffers by place", "="), "",
              "Channels lie between the pin edges of the two SRAMs of a pair, and gaps between pairs, both over",
              "the height of the SRAM row. Places are numbered from west to east, and the logic band is the rest",
              "of the core. Placement does not depend on the corner, so the counts are the same in every",
              "session.", ""]
    table = []
    for place in places:
        row = rows[(reference, "shift", "scan_shift", place)]
        limit = "0" if place.startswith("channel") else "none"
        between = row["note"].replace("between ", "").replace("\\", "") if place != "logic_band" else row["note"]
        table.append([place.replace("_", " ").capitalize(), between, row["hold_buffers"], row["buffer_area_um2"],
                      limit])
    lines += [simple_table(["Place", "Between", "Hold buffers", "Area (um2)", "Limit"], table), ""]

    # spare buffers in use
    spare_classes = {}
    for mode in ("func", "shift"):
        listing = os.path.join(arguments.folder, f"hold_buffers_{mode}_{reference}.txt")
        if not os.path.isfile(listing):
            fail(f"no listing of the hold buffers at {listing}")
        with open(listing) as text:
            for line in text:
                fields = line.split()
                if fields and fields[0] in spares:
                    spare_classes[(fields[0], mode)] = ", ".join(CLASS_TITLES.get(name, name) for name in fields[1:])
    lines += [heading("Spare hold buffers", "="), ""]
    if spares:
        lines += ["Spare buffers whose input is on a net other than a spare tie net count as hold buffers, in",
                  f"their classes and in the totals. Their classes are those of the sessions at {reference}.", ""]
        table = []
        for name in spares:
            if (name, "func") not in spare_classes or (name, "shift") not in spare_classes:
                fail(f"spare hold buffer {name} is missing from the listings at {reference}")
            table.append([name, spare_classes[(name, "func")], spare_classes[(name, "shift")]])
        lines += [simple_table(["Spare", "Functional classes", "Shift classes"], table), ""]
    else:
        lines += ["No spare buffer is in use in this layout.", ""]

    # totals
    totals = {rows[(corner, mode, "all", "all")]["hold_buffers"] + "," + rows[(corner, mode, "all", "all")]["buffer_area_um2"]
              for corner in corners for mode in ("func", "shift")}
    if len(totals) != 1:
        fail("the hold buffer totals differ between sessions")
    total = rows[(reference, "func", "all", "all")]
    unserved = {rows[(corner, "shift", "other", "all")]["hold_buffers"] for corner in corners}
    if len(unserved) != 1:
        fail("the hold buffers in no class differ between corners")
    unserved = unserved.pop()
    scan_hops = {rows[(corner, mode, "scan_hops", "all")]["hold_buffers"] + "," +
                 rows[(corner, mode, "scan_hops", "all")]["buffer_area_um2"]
                 for corner in corners for mode in ("func", "shift")}
    if len(scan_hops) != 1:
        fail("the hold buffers on scan shift hops differ between sessions")
    scan_hop_count, scan_hop_area = scan_hops.pop().split(",")
    share = float(total["buffer_share_pct"]) / 100
    cell_area = re.search(r"of ([0-9.]+) um2 of standard cells", total["note"])
    if not cell_area:
        fail(f"no standard-cell area in the note '{total['note']}'")
    lines += [heading("Totals", "="), ""]
    table = [
        ["Hold buffers", total["hold_buffers"]],
        ["Hold buffer area (um2)", total["buffer_area_um2"]],
        ["Spare buffers among them", str(len(spares))],
        ["Hold buffers in no class (limit 0)", unserved],
        [f"Hold buffers on scan shift hops (limit {arguments.scan_hop_limit})", scan_hop_count],
        ["Their area (um2)", scan_hop_area],
        ["Standard-cell area without fill (um2)", cell_area.group(1)],
        ["Share of standard-cell area (%)", total["buffer_share_pct"]],
        ["Limit (%)", f"{100 * arguments.limit:g}"],
        ["Within the limit", "yes" if share <= arguments.limit else "no"],
        ["Scan shift hops within their limit", "yes" if int(scan_hop_count) <= arguments.scan_hop_limit else "no"],
    ]
    lines += [simple_table(["Figure", "Value"], table), ""]

    with open(output, "w") as document:
        document.write("\n".join(lines))
    print(f"hold report: document in {output}")


if __name__ == "__main__":
    main()
