#!/usr/bin/env bash
# Scan shift simulation of a layout netlist
set -euo pipefail

netlist=${SCAN_NETLIST:?SCAN_NETLIST names the netlist}
out=${SCAN_OUT:?SCAN_OUT names the build folder}
chains=${SCAN_CHAINS:?SCAN_CHAINS gives the number of chains}
liberty=${SCAN_LIBERTY:?SCAN_LIBERTY lists the Liberty files}
sram_models=${SCAN_SRAM_MODELS:?SCAN_SRAM_MODELS lists the SRAM models}
simulator=${SIM_RUN:?SIM_RUN gives the simulator command}
time_limit=${SCAN_TIME_LIMIT:-1200}
here=$(dirname "$0")

fail() {
    echo "scan shift: FAIL $*"
    exit 1
}

[ -r "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$out"
rm -f "$out/chains.svh" "$out/dut.svh" "$out/cells.v" "$out/sim.log"

# chains and the testbench's port list
python3 "$here/trace_chains.py" --netlist "$netlist" --chains "$chains" --out "$out" || fail "the chains could not be traced"

# cell models
# shellcheck disable=SC2086
python3 "$here/cell_models.py" --netlist "$netlist" --out "$out/cells.v" $liberty || fail "the cells have no models"

# simulation
{
    echo "$out/cells.v"
    for model in $sram_models; do
        echo "$model"
    done
    echo "$netlist"
    echo "$here/scan_shift_tb.sv"
} > "$out/files.f"
echo "scan shift: simulating $netlist"
status=0
# shellcheck disable=SC2086
timeout "$time_limit" $simulator -f "$out/files.f" -I "$out" --top scan_shift_tb > "$out/sim.log" 2>&1 || status=$?
grep "^scan shift:" "$out/sim.log" | grep -v "PASS$" || true
if [ "$status" -eq 124 ]; then
    fail "the simulation ran past $time_limit s"
fi
if [ "$status" -ne 0 ]; then
    tail -20 "$out/sim.log"
    fail "the simulator ended with status $status"
fi
grep -q '^scan shift: PASS$' "$out/sim.log" || fail "the simulation gave no verdict"
echo "scan shift: PASS, $chains chains of $netlist"
