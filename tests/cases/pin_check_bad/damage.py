#!/usr/bin/env python3
# Damaged pins for the pin check

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--good", required=True)
parser.add_argument("--bad", required=True)
args = parser.parse_args()

with open(args.good) as file:
    text = file.read()

# Move rx0_valid two M4 tracks north, and put evt_valid on M7 in its place.
damages = [
    (r"(- rx0_valid \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 288)),
    (r"(- evt_valid \+ NET .*?\+ LAYER )M5", lambda m: m.group(1) + "M7"),
]
for pattern, change in damages:
    text, count = re.subn(pattern, change, text, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"pin damage: no match for {pattern}")
    print(f"damaged {pattern.split()[1]}")

with open(args.bad, "w") as file:
    file.write(text)
