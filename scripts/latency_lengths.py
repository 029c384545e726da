#!/usr/bin/env python3
"""Long bench runs: latency over every payload length."""

import argparse
import json
import re
import sys


def write_design(source, out, runs):
    with open(source) as handle:
        design = json.load(handle)
    design["bench"]["plusargs"] = runs
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
    print("bench-long: wrote %s from %s with the runs %s" % (out, source, ", ".join(runs)))


def check(log, bound, lengths):
    with open(log) as handle:
        lines = handle.read().splitlines()
    failures = []

    # the run's verdict
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        failures.append("the run did not pass")

    # the worst cycle over every length
    figures = [int(m.group(1)) for m in (re.match(r"FIGURE frame_latency_cycles (\d+)$", l) for l in lines) if m]
    if len(figures) != 1:
        failures.append("expected one FIGURE frame_latency_cycles line, found %d" % len(figures))
    elif figures[0] > bound:
        failures.append("the first beat comes in cycle %d, past the bound of %d" % (figures[0], bound))

    # the lengths at the worst cycle, each port
    counts = {}
    for line in lines:
        m = re.match(r"latency port (\d): (\d+) of (\d+) payload lengths reach cycle (\d+): (.*)$", line)
        if m:
            port, count, total, cycle = (int(m.group(i)) for i in range(1, 5))
            if total != lengths:
                failures.append("port %d measured %d lengths, not %d" % (port, total, lengths))
            if figures and cycle != figures[0]:
                failures.append("port %d counts cycle %d, not the worst cycle %d" % (port, cycle, figures[0]))
            counts[port] = (count, cycle, m.group(5))
    for port in (0, 1):
        if port not in counts:
            failures.append("no count of lengths for port %d" % port)
        else:
            count, cycle, ranges = counts[port]
            print("latency-lengths: port %d, %d of %d lengths reach cycle %d: %s" % (port, count, lengths, cycle, ranges))

    for failure in failures:
        print("latency-lengths: FAIL %s" % failure)
    if failures:
        return 1
    print("latency-lengths: PASS every payload length's first beat comes by cycle %d, worst %d" % (bound, figures[0]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="write a design file with the long runs from this one")
    parser.add_argument("--runs", nargs="*", default=["+test=lengths"], help="the runs' plusargs")
    parser.add_argument("--out", help="the design file to write")
    parser.add_argument("--log", help="check this run's log")
    parser.add_argument("--bound", type=int, default=9)
    parser.add_argument("--lengths", type=int, default=2048)
    options = parser.parse_args()
    if options.design:
        write_design(options.design, options.out, options.runs)
        return 0
    return check(options.log, options.bound, options.lengths)


if __name__ == "__main__":
    sys.exit(main())
