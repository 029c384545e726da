#!/usr/bin/env python3
# Hold slack error of each wire source against the sign-off extraction

import argparse
import csv
import os
import sys

SOURCES = ["placement", "global_route", "flow", "signoff"]
QUANTILES = [0.001, 0.01, 0.05, 0.10, 0.50, 0.90, 0.95, 0.99, 0.999]


def read_slacks(path):
    if not os.path.isfile(path):
        sys.exit(f"hold margins: FAIL, no table {path}")
    slacks = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["endpoint", "slack_ps"]:
            sys.exit(f"hold margins: FAIL, {path} has header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 2:
                sys.exit(f"hold margins: FAIL, {path} line {number} does not parse: {row}")
            try:
                slacks[row[0]] = float(row[1])
            except ValueError:
                sys.exit(f"hold margins: FAIL, {path} line {number} has no slack: {row}")
    if not slacks:
        sys.exit(f"hold margins: FAIL, {path} has no endpoints")
    return slacks


def quantile(values, q):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(q * (len(ordered) - 1))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--below", type=float, default=20.0,
                        help="compare endpoints whose sign-off slack is below this, in ps")
    args = parser.parse_args()

    out = open(os.path.join(args.folder, "hold_margins.csv"), "w", newline="")
    table = csv.writer(out)
    table.writerow(["mode", "source", "endpoints"] + [f"q{q:g}" for q in QUANTILES])
    for mode in args.modes.split():
        # compare each source with the sign-off extraction
        slacks = {source: read_slacks(os.path.join(args.folder, f"slack_{mode}_{args.corner}_{source}.csv"))
                  for source in SOURCES}
        reference = slacks["signoff"]
        for source in SOURCES[:-1]:
            ends = [end for end in reference if end in slacks[source] and reference[end] < args.below]
            if len(ends) < 100:
                sys.exit(f"hold margins: FAIL, only {len(ends)} endpoints of {mode} in both {source} and signoff")
            errors = [slacks[source][end] - reference[end] for end in ends]
            row = [quantile(errors, q) for q in QUANTILES]
            table.writerow([mode, source, len(ends)] + [f"{value:.2f}" for value in row])
            print(f"hold margins: {mode} {source} less signoff over {len(ends)} endpoints below {args.below:g} ps: "
                  + ", ".join(f"q{q:g} {value:+.2f}" for q, value in zip(QUANTILES, row)))
    out.close()
    print(f"hold margins: table in {os.path.join(args.folder, 'hold_margins.csv')}")


if __name__ == "__main__":
    main()
