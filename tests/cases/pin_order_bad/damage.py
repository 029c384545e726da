#!/usr/bin/env python3
# Damaged pin order for the pin check

import argparse
import re
import sys

sys.path.insert(0, "scripts")
from pin_plan import plan_edges, read_plan

parser = argparse.ArgumentParser()
parser.add_argument("--good", required=True)
parser.add_argument("--reference-plan", required=True)
parser.add_argument("--swapped", required=True)
parser.add_argument("--lowered", required=True)
args = parser.parse_args()

with open(args.good) as file:
    text = file.read()
edges = plan_edges(read_plan(args.reference_plan))


def placement(name):
    pattern = r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)"
    match = re.search(pattern, text, flags=re.S)
    if not match:
        raise SystemExit(f"pin damage: {name} has no placement")
    return pattern, int(match.group(2)), int(match.group(3))


def moved(source, name, x, y):
    pattern, _, _ = placement(name)
    result, count = re.subn(pattern, lambda m: f"{m.group(1)}{x} {y}", source, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"pin damage: {name} was not moved")
    return result


# Swap two neighbours on the west edge.
first, second = edges["west"][10:12]
_, first_x, first_y = placement(first)
_, second_x, second_y = placement(second)
swapped = moved(moved(text, first, second_x, second_y), second, first_x, first_y)
with open(args.swapped, "w") as file:
    file.write(swapped)
print(f"swapped {first} and {second} on the west edge")

# Lower the first east pin to 40 um, where the SRAM row stands.
name = edges["east"][0]
_, x, _ = placement(name)
with open(args.lowered, "w") as file:
    file.write(moved(text, name, x, 40000))
print(f"lowered {name} to y 40 um on the east edge")
