#!/usr/bin/env python3
"""Build the testbench and run every run that design.json lists."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys
import time


def sources(design):
    bench = design["bench"]
    cells = sorted(glob.glob("tb/cells/*.v") + glob.glob("tb/cells/*.sv"))
    return cells + design["files"] + bench["files"]


# Take every design file from another folder, for a changed copy of the RTL. A file missing there
# stops the run, so that the bench never mixes the copy with the checked-in RTL.
def move_design(design, folder):
    moved = []
    for path in design["files"]:
        other = os.path.join(folder, os.path.basename(path))
        if not os.path.isfile(other):
            print("%s is not in %s" % (os.path.basename(path), folder))
            sys.exit(1)
        moved.append(other)
    design["files"] = moved


def include_dirs(design):
    return design.get("inc", []) + design["bench"].get("inc", [])


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def verdict(output, code):
    # Verilator's closing report follows $finish, with every line starting "- "
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failed = code != 0 or any(line == "BENCH FAIL" for line in lines)
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not failed
    return passed


def build_verilator(design, folder, threads):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Mdir", folder, "-j", str(threads),
               "--output-split", "20000", "--output-split-cfuncs", "20000", "-CFLAGS", "-O1"]
    command += ["-I" + path for path in include_dirs(design)]
    command += sources(design)
    print("building the bench in Verilator", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout)
        print("the bench did not build")
        sys.exit(1)
    return [os.path.join(folder, "V" + design["bench"]["top"])]


def simulator_command(design, simulator):
    command = shlex.split(simulator)
    command += ["-I" + path for path in include_dirs(design)]
    command += sources(design)
    command += ["--top", design["bench"]["top"]]
    return command


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--simulator", default="", help="simulator command; Verilator when empty")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--only", default="", help="run only the runs whose name holds one of these words")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--rtl", default="", help="folder that holds every design file in place of design.json's")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    if options.rtl:
        move_design(design, options.rtl)
        print("design files from %s" % options.rtl, flush=True)
    period = design["clocks"][0]["period_ns"]
    logs = os.path.join(options.build, "logs")
    os.makedirs(logs, exist_ok=True)

    if options.simulator:
        prefix = simulator_command(design, options.simulator)
    else:
        prefix = build_verilator(design, os.path.join(options.build, "verilator"), options.threads)

    passed = 0
    failed = 0
    total = 0.0
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        if options.only and not any(word in name for word in options.only.split()):
            continue
        command = prefix + plusargs.split() + ["+period_ns=%s" % period]
        print("run %s" % name, flush=True)
        start = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=options.timeout)
            output, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            output, code = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n", -1
        seconds = time.time() - start
        total += seconds
        with open(os.path.join(logs, name.replace("=", "_").replace(",", "_") + ".log"), "w") as handle:
            handle.write(output)
        ok = verdict(output, code)
        for line in output.splitlines():
            if line.startswith("FIGURE") or line.startswith("MISMATCH"):
                print("  " + line)
        print("  %s in %.1f s" % ("PASS" if ok else "FAIL", seconds), flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    print("bench time %.1f s" % total)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
