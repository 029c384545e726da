#!/usr/bin/env python3
"""Hold cell figures from the kit's Liberty"""

import argparse
import bisect
import gzip
import re
import sys

CELLS = ["HB1xp67", "HB3xp67", "BUFx2", "BUFx4"]
VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group(text, header):
    start = text.find(header)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError(f"unterminated group {header}")


def attribute(text, name):
    found = re.search(rf"\b{name}\s*:\s*([-0-9.eE]+)", text)
    return float(found.group(1)) if found else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE]+", text)]


def table(text, name):
    body = group(text, f"{name} (")
    if body is None:
        raise ValueError(f"no {name} table")
    slews = numbers(re.search(r'index_1\s*\("([^"]*)"\)', body).group(1))
    loads = numbers(re.search(r'index_2\s*\("([^"]*)"\)', body).group(1))
    rows = re.search(r"values\s*\((.*?)\);", body, re.S).group(1)
    values = [numbers(row) for row in re.findall(r'"([^"]*)"', rows)]
    return slews, loads, values


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    return index - 1, (value - axis[index - 1]) / (axis[index] - axis[index - 1])


def lookup(text, name, slew, load):
    slews, loads, values = table(text, name)
    row, row_share = interpolate(slews, slew)
    column, column_share = interpolate(loads, load)
    low = values[row][column] * (1 - column_share) + values[row][column + 1] * column_share
    high = values[row + 1][column] * (1 - column_share) + values[row + 1][column + 1] * column_share
    return low * (1 - row_share) + high * row_share


def leakage(cell):
    # The entry without a state condition is the kit's mean over the states.
    for entry in re.findall(r"leakage_power\s*\(\)\s*\{([^}]*)\}", cell):
        if "when" not in entry and "VDD" in entry:
            return attribute(entry, "value")
    return attribute(cell, "cell_leakage_power")


def figures(path, name, slew, load):
    text = read_text(path)
    cell = group(text, f"cell ({name})")
    if cell is None:
        raise ValueError(f"{name} is not in {path}")
    input_pin = group(cell, "pin (A)")
    output_pin = group(cell, "pin (Y)")
    rise = lookup(output_pin, "cell_rise", slew, load)
    fall = lookup(output_pin, "cell_fall", slew, load)
    area = attribute(cell, "area")
    max_transition = attribute(output_pin, "max_transition") or attribute(input_pin, "max_transition") \
        or attribute(text, "default_max_transition")
    return {
        "area": area,
        "input_cap": attribute(input_pin, "capacitance"),
        "rise": rise,
        "fall": fall,
        "per_area": min(rise, fall) / area,
        "max_cap": attribute(output_pin, "max_capacitance"),
        "max_transition": max_transition,
        "leakage": leakage(cell),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=2, metavar=("NAME", "LIBS"), required=True,
                        help="corner name and its Liberty files, blank separated")
    parser.add_argument("--slew", type=float, default=20.0, help="input transition, ps")
    parser.add_argument("--load", type=float, default=1.44, help="output load, fF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"# delay at {args.slew:g} ps input transition and {args.load:g} fF load; per_area is the smaller "
             "of rise and fall over area",
             "cell,corner,area_um2,input_cap_fF,rise_ps,fall_ps,ps_per_um2,max_cap_fF,max_transition_ps,leakage_pW"]
    for corner, libs in args.corner:
        invbuf = [path for path in libs.split() if "_INVBUF_" in path]
        if len(invbuf) != 3:
            sys.exit(f"liberty: corner {corner} has {len(invbuf)} INVBUF files, expected 3")
        for path in invbuf:
            vt = re.search(r"_INVBUF_([A-Z]+)_", path).group(1)
            for base in CELLS:
                name = f"{base}_ASAP7_75t_{VT_SUFFIX[vt]}"
                row = figures(path, name, args.slew, args.load)
                lines.append(f"{name},{corner},{row['area']:.5f},{row['input_cap']:.3f},{row['rise']:.2f},"
                             f"{row['fall']:.2f},{row['per_area']:.0f},{row['max_cap']:.2f},"
                             f"{row['max_transition']:.0f},{row['leakage']:.2f}")
                print(f"liberty: {name} {corner} {row['rise']:.1f}/{row['fall']:.1f} ps")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"liberty: wrote {args.out}")


if __name__ == "__main__":
    main()
