#!/usr/bin/env bash
# Four-state reset run
set -euo pipefail

out=${RESET_X_OUT:?RESET_X_OUT names the build folder}
sources=${RESET_X_SOURCES:?RESET_X_SOURCES lists the design files}
simulator=${SIM_RUN:?SIM_RUN gives the simulator command}
time_limit=${RESET_X_TIME_LIMIT:-600}
here=$(dirname "$0")

fail() {
    echo "reset-x: FAIL $*"
    exit 1
}

mkdir -p "$out"
rm -f "$out/files.f" "$out/sim.log"

# file list
for file in $sources; do
    [ -r "$file" ] || fail "no file $file"
    echo "$file"
done > "$out/files.f"
echo "$here/reset_x_tb.sv" >> "$out/files.f"
echo "reset-x: simulating $(($(wc -l < "$out/files.f") - 1)) files"

# simulation
status=0
# shellcheck disable=SC2086
timeout "$time_limit" $simulator -f "$out/files.f" --top reset_x_tb > "$out/sim.log" 2>&1 || status=$?
grep '^reset-x:' "$out/sim.log" | grep -v 'PASS$' || true
if [ "$status" -eq 124 ]; then
    fail "the simulation ran past $time_limit s"
fi
if [ "$status" -ne 0 ]; then
    grep -v '^reset-x:' "$out/sim.log" | tail -10
    fail "the simulator ended with status $status"
fi
grep -q '^reset-x: PASS$' "$out/sim.log" || fail "the simulation gave no verdict"
echo "reset-x: PASS"
