#!/usr/bin/env python3
# Pin plan and pin check

import argparse
import re
import sys

# DEF orientations as turns of the pin's rectangle about its placement point
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
}

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER_RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    """Return the die-coordinate box and layer of every pin of a DEF, in um."""
    units = None
    pins = {}
    with open(path) as file:
        text = file.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match:
        raise ValueError(f"{path} has no UNITS line")
    units = int(match.group(1))
    start = re.search(r"^PINS \d+\s*;", text, re.M)
    end = text.find("END PINS")
    if not start or end < 0:
        raise ValueError(f"{path} has no PINS section")
    entries = re.split(r"\n(?=\s*- )", text[start.end():end])
    for entry in entries:
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = PIN_START.match(entry)
        if not head:
            raise ValueError(f"{path}: pin entry does not parse: {entry[:80]}")
        name = head.group(1)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        rects = LAYER_RECT.findall(entry)
        place = PLACEMENT.search(entry)
        if len(rects) != 1 or not place:
            pins[name] = None
            continue
        layer, x1, y1, x2, y2 = rects[0]
        _, px, py, orient = place.groups()
        if orient not in TURNS:
            raise ValueError(f"{path}: pin {name} has orientation {orient}")
        corners = [TURNS[orient](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
        xs = sorted(int(px) + cx for cx, _ in corners)
        ys = sorted(int(py) + cy for _, cy in corners)
        pins[name] = (layer, xs[0], ys[0], xs[1], ys[1])
    return pins, units


def read_plan(path):
    """Return the pins of a plan file as name: (layer, x, y, width, height) in um."""
    plan = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}:{number} does not parse: {line.strip()}")
            name, layer = fields[:2]
            plan[name] = (layer, *map(float, fields[2:]))
    if not plan:
        raise ValueError(f"{path} holds no pins")
    return plan


def plan_edges(plan):
    """Sort a plan's pins onto the die edges by their centres, each edge in order along it."""
    xs = [pin[1] for pin in plan.values()]
    ys = [pin[2] for pin in plan.values()]
    west, east, south, north = min(xs), max(xs), min(ys), max(ys)
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, (layer, x, y, width, height) in plan.items():
        if x == west:
            edges["west"].append((y, name))
        elif x == east:
            edges["east"].append((y, name))
        elif y == north:
            edges["north"].append((x, name))
        elif y == south:
            edges["south"].append((x, name))
        else:
            raise ValueError(f"pin {name} at ({x} {y}) stands on no die edge")
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def read_floorplan(def_path, lef_paths, halo_y):
    """Return the die's size, the bottom of the band above the SRAM row and the gaps between SRAM pairs, in um."""
    with open(def_path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise ValueError(f"{def_path} has no DIEAREA")
    die_width = (int(die.group(3)) - int(die.group(1))) / units
    die_height = (int(die.group(4)) - int(die.group(2))) / units
    sizes = {}
    for lef in lef_paths:
        with open(lef) as file:
            for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", file.read(), re.M | re.S):
                sizes[macro] = (float(width), float(height))
    boxes = []
    for master, x, y in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not boxes or len(boxes) % 2:
        raise ValueError(f"{def_path} has {len(boxes)} SRAMs of the given masters, not a row of pairs")
    boxes.sort()
    band_bottom = max(box[3] for box in boxes) + halo_y
    gaps = [(boxes[index][2], boxes[index + 1][0]) for index in range(1, len(boxes) - 1, 2)]
    return die_width, die_height, band_bottom, gaps


def snap(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def space_run(positions, low, high, step, offset, pitch):
    """Place pins in order between low and high: steps of one pin pitch stay, wider ones shrink evenly to fit."""
    steps = [b - a for a, b in zip(positions, positions[1:])]
    tight = sum(min(gap, step) for gap in steps)
    loose = sum(max(gap - step, 0.0) for gap in steps)
    if tight > high - low:
        raise ValueError(f"{len(positions)} pins need {tight:.3f} um, {high - low:.3f} um is free")
    scale = 1.0 if tight + loose <= high - low else (high - low - tight) / loose

    # Shrink the wide steps a little more where snapping to the tracks pushes the run past its end.
    while scale >= 0.0:
        start = min(max(positions[0], low), high - (tight + loose * scale))
        placed = [snap(start, offset, pitch)]
        if placed[0] < low - 1e-6:
            placed[0] += pitch
        for gap in steps:
            wanted = placed[-1] + min(gap, step) + max(gap - step, 0.0) * scale
            placed.append(max(snap(wanted, offset, pitch), placed[-1] + step))
        if placed[-1] <= high + 1e-6:
            return placed
        scale -= 0.01
    raise ValueError(f"pins run to {placed[-1]:.3f} um, past {high:.3f} um")


def write_plan(args):
    pins, units = read_pins(args.def_file)
    with open(args.out, "w") as out:
        out.write("# Pin plan of fcx\n")
        out.write(f"# Generated by make pin-plan (scripts/pin_plan.py) from {args.source or args.def_file}.\n")
        out.write("# Each line holds a pin, its layer, the centre of its box and the box's width and height in um.\n")
        for name in sorted(pins):
            if pins[name] is None:
                raise SystemExit(f"pin plan: FAIL {name} is not placed in {args.def_file}")
            layer, x1, y1, x2, y2 = pins[name]
            out.write(f"{name} {layer} {(x1 + x2) / 2 / units:.4f} {(y1 + y2) / 2 / units:.4f} "
                      f"{(x2 - x1) / units:.4f} {(y2 - y1) / units:.4f}\n")
    print(f"pin plan: wrote {len(pins)} pins to {args.out}")


def respace_plan(args):
    """Space a plan's pins again along each edge of another floorplan, in the same order on every edge."""
    plan = read_plan(args.plan)
    edges = plan_edges(plan)
    die_width, die_height, band_bottom, gaps = read_floorplan(args.def_file, args.lef, args.halo_y)
    offset, pitch, step = args.track_offset, args.track_pitch, args.step
    out = {}

    # Keep the side pins beside the band, above the SRAM row and its halo.
    for edge in ("west", "east"):
        names = edges[edge]
        low = snap(band_bottom, offset, pitch)
        if low < band_bottom:
            low += pitch
        high = die_height - args.corner
        ys = space_run([plan[name][2] for name in names], low, high, step, offset, pitch)
        for name, y in zip(names, ys):
            layer, _, _, width, height = plan[name]
            x = width / 2 if edge == "west" else die_width - width / 2
            out[name] = (layer, x, y, width, height)

    # Move the north pins with the die's centre, so that the clocks stay at its middle.
    names = edges["north"]
    old_centre = (min(pin[1] for pin in plan.values()) + max(pin[1] for pin in plan.values())) / 2
    shift = round((die_width / 2 - old_centre) / pitch) * pitch
    xs = space_run([plan[name][1] + shift for name in names], args.corner, die_width - args.corner, step, offset, pitch)
    for name, x in zip(names, xs):
        layer, _, _, width, height = plan[name]
        out[name] = (layer, x, die_height - height / 2, width, height)

    # Centre each south group in the gap between SRAM pairs that its own floorplan gave it, counted from the
    # west for the first group and from the east for the last.
    names = edges["south"]
    groups = [[names[0]]]
    for before, after in zip(names, names[1:]):
        if plan[after][1] - plan[before][1] > args.group_gap:
            groups.append([])
        groups[-1].append(after)
    if len(groups) != 2 or len(gaps) < 2:
        raise ValueError(f"expected two south groups and two gaps, found {len(groups)} and {len(gaps)}")
    for group, (gap_lx, gap_ux) in zip(groups, (gaps[0], gaps[-1])):
        positions = [plan[name][1] for name in group]
        width = positions[-1] - positions[0]
        low = gap_lx + args.halo_x
        high = gap_ux - args.halo_x
        start = (low + high - width) / 2
        xs = space_run([position - positions[0] + start for position in positions], low, high, step, offset, pitch)
        for name, x in zip(group, xs):
            layer, _, _, pin_width, height = plan[name]
            out[name] = (layer, x, height / 2, pin_width, height)

    with open(args.out, "w") as file:
        file.write(f"# Pin plan of {args.level}\n")
        file.write(f"# Generated by make pin-plan LEVEL={args.level} (scripts/pin_plan.py respace) from {args.plan}, spaced\n")
        file.write(f"# again for {args.source or args.def_file}. Each edge keeps that plan's order.\n")
        file.write("# Each line holds a pin, its layer, the centre of its box and the box's width and height in um.\n")
        for name in sorted(out):
            layer, x, y, width, height = out[name]
            file.write(f"{name} {layer} {x:.4f} {y:.4f} {width:.4f} {height:.4f}\n")
    for edge, names in edges.items():
        along = [out[name][2] if edge in ("west", "east") else out[name][1] for name in names]
        print(f"pin plan: {edge} edge, {len(names)} pins from {min(along):.3f} to {max(along):.3f} um")
    print(f"pin plan: wrote {len(out)} pins to {args.out}")


def describe(box, units):
    if box is None:
        return "unplaced"
    layer, x1, y1, x2, y2 = box
    return f"{layer} ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f})"


def compare(args):
    try:
        pins, units = read_pins(args.def_file)
        reference, reference_units = read_pins(args.reference)
    except (OSError, ValueError) as error:
        print(f"pin check: FAIL {error}")
        return 1
    if units != reference_units:
        print(f"pin check: FAIL {args.def_file} has {units} units a micron, {args.reference} {reference_units}")
        return 1
    print(f"pin check: {len(pins)} pins in {args.def_file}, {len(reference)} in {args.reference}")
    failures = []
    for name in sorted(set(pins) | set(reference)):
        if name not in pins:
            failures.append(f"{name} is missing")
        elif name not in reference:
            failures.append(f"{name} is not in the reference")
        elif pins[name] is None or pins[name] != reference[name]:
            failures.append(f"{name} is at {describe(pins[name], units)}, "
                            f"the reference at {describe(reference[name], units)}")
    for failure in failures:
        print(f"pin check: FAIL {failure}")
    if failures:
        print(f"pin check: FAIL {len(failures)} pins differ")
        return 1
    print("pin check: PASS every pin equals the reference's")
    return 0


def check_order(args):
    """Hold a placed design's pins to its own plan, each edge to the reference plan's order and layers, and the
    side pins to the band above the SRAM row."""
    try:
        pins, units = read_pins(args.def_file)
        reference = read_plan(args.reference_plan)
        own = read_plan(args.plan)
        reference_edges = plan_edges(reference)
        die_width, die_height, band_bottom, _ = read_floorplan(args.def_file, args.lef, args.halo_y)
    except (OSError, ValueError, AttributeError) as error:
        print(f"pin check: FAIL {error}")
        return 1
    print(f"pin check: {len(pins)} pins in {args.def_file}, die {die_width:.3f} x {die_height:.3f} um, "
          f"band from {band_bottom:.3f} um")
    failures = []
    found = {"west": [], "east": [], "south": [], "north": []}
    for name in sorted(set(pins) | set(reference)):
        box = pins.get(name)
        if name not in reference:
            failures.append(f"{name} is not in {args.reference_plan}")
            continue
        if box is None:
            failures.append(f"{name} is missing or unplaced")
            continue
        layer, x1, y1, x2, y2 = (box[0], *(value / units for value in box[1:]))
        if name in own:
            planned = own[name]
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            if layer != planned[0] or abs(centre[0] - planned[1]) > 0.0005 or abs(centre[1] - planned[2]) > 0.0005:
                failures.append(f"{name} is at {layer} ({centre[0]:.4f} {centre[1]:.4f}), "
                                f"the plan at {planned[0]} ({planned[1]:.4f} {planned[2]:.4f})")
        else:
            failures.append(f"{name} is not in {args.plan}")
        if layer != reference[name][0]:
            failures.append(f"{name} is on {layer}, {reference[name][0]} in the reference")
        if x1 <= 0.0005:
            edge = "west"
        elif x2 >= die_width - 0.0005:
            edge = "east"
        elif y2 >= die_height - 0.0005:
            edge = "north"
        elif y1 <= 0.0005:
            edge = "south"
        else:
            failures.append(f"{name} stands inside the die")
            continue
        if edge in ("west", "east") and y1 < band_bottom - 0.0005:
            failures.append(f"{name} on the {edge} edge at y {y1:.3f} um faces the SRAM row, below {band_bottom:.3f} um")
        found[edge].append(((y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2, name))
    for edge, names in reference_edges.items():
        order = [name for _, name in sorted(found[edge])]
        if order == names:
            print(f"pin check: {edge} edge keeps the reference's order of {len(names)} pins")
            continue
        first = next((index for index, pair in enumerate(zip(order, names)) if pair[0] != pair[1]), min(len(order), len(names)))
        failures.append(f"{edge} edge order differs from the reference at position {first}: "
                        f"{' '.join(order[first:first + 2])} against {' '.join(names[first:first + 2])}")
    for failure in failures:
        print(f"pin check: FAIL {failure}")
    if failures:
        print(f"pin check: FAIL {len(failures)} faults")
        return 1
    print("pin check: PASS every pin as planned, in the reference's order on its edge, side pins beside the band")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--source", help="what the DEF is, for the plan's header")
    write.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--reference", required=True)
    respace = commands.add_parser("respace")
    respace.add_argument("--plan", required=True, help="the plan whose order every edge keeps")
    respace.add_argument("--def", dest="def_file", required=True, help="the level's floorplan")
    respace.add_argument("--lef", nargs="+", required=True, help="the SRAMs' LEF views")
    respace.add_argument("--level", required=True)
    respace.add_argument("--source", help="what the DEF is, for the plan's header")
    respace.add_argument("--halo-x", type=float, required=True)
    respace.add_argument("--halo-y", type=float, required=True)
    respace.add_argument("--track-offset", type=float, default=0.012)
    respace.add_argument("--track-pitch", type=float, default=0.048)
    respace.add_argument("--step", type=float, default=0.096, help="the least distance between two pins")
    respace.add_argument("--corner", type=float, default=1.0, help="room kept free at each die corner")
    respace.add_argument("--group-gap", type=float, default=50.0, help="a wider step starts a new south group")
    respace.add_argument("--out", required=True)
    order = commands.add_parser("order")
    order.add_argument("--def", dest="def_file", required=True)
    order.add_argument("--plan", required=True, help="the level's own plan")
    order.add_argument("--reference-plan", required=True, help="the plan whose order and layers every edge keeps")
    order.add_argument("--lef", nargs="+", required=True)
    order.add_argument("--halo-y", type=float, required=True)
    args = parser.parse_args()
    if args.command == "write":
        write_plan(args)
        return 0
    if args.command == "respace":
        try:
            respace_plan(args)
        except (OSError, ValueError) as error:
            print(f"pin plan: FAIL {error}")
            return 1
        return 0
    if args.command == "order":
        return check_order(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
