#!/usr/bin/env python3
# Damaged inputs of the power breakdown

import argparse
import os
import shutil
import sys

# expected failure of each case
CASES = {
    "short_line": "instances.tsv line 1001 has 3 fields, not 6",
    "no_clock_group": "clock_power_mw: sum 0.0000",
}


def link_tree(source, target):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        path = os.path.join(target, name)
        if os.path.lexists(path):
            if os.path.isdir(path) and not os.path.islink(path):
                shutil.rmtree(path)
            else:
                os.remove(path)
        os.symlink(os.path.abspath(os.path.join(source, name)), path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--signoff")
    parser.add_argument("--out")
    parser.add_argument("--expected", action="store_true")
    arguments = parser.parse_args()
    if arguments.expected:
        print(CASES[arguments.case])
        return 0

    # link the good folder, then replace the power folder by a copy of links
    link_tree(arguments.signoff, arguments.out)
    power = os.path.join(arguments.out, "power")
    os.remove(power)
    link_tree(os.path.join(arguments.signoff, "power"), power)

    # Cut line 1001 of the instances table after its third field.
    if arguments.case == "short_line":
        name = "instances.tsv"
        with open(os.path.join(arguments.signoff, "power", name)) as source:
            lines = source.readlines()
        lines[1000] = "\t".join(lines[1000].split("\t")[:3]) + "\n"
        print(f"damage: cut line 1001 of {name} to 3 fields")

    # Drop every instance of the clock group from the group listing.
    else:
        name = "clocks.log"
        with open(os.path.join(arguments.signoff, "power", name)) as source:
            lines = [line for line in source if not line.startswith("GROUP clock ")]
        print(f"damage: removed the clock group from {name}")

    os.remove(os.path.join(power, name))
    with open(os.path.join(power, name), "w") as target:
        target.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
