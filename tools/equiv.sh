#!/bin/sh
# Equivalence of a layout netlist with the RTL
# usage: equiv.sh NETLIST OUTDIR, with EQUIV_TOP, EQUIV_LIBS, EQUIV_RTL, EQUIV_STAGES, EQUIV_RESETS,
# EQUIV_RESET_CYCLES and EQUIV_THREADS set
set -e
netlist=$1
out=$2
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

# reference from the RTL, without the scan outputs that only the layout drives
echo "equiv: writing the reference"
gatesyn ref --top "$EQUIV_TOP" $(for lib in $EQUIV_LIBS; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1

# Turn the scan outputs of the netlist into inner wires, so that both designs have the same ports.
echo "equiv: copying the netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body)
if "scan_out" in head:
    sys.exit("scan_out is still a port of " + sys.argv[1])
open(sys.argv[2], "w").write(head + sep + body)
PY
cp -r "$EQUIV_STAGES" "$work/in/stages"

# An x in the RTL (a read past the end of an array, say) may stand for any value in the netlist, as the
# reference's findings list it.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
resets=$(for reset in $EQUIV_RESETS; do printf '%s: 0, ' "$reset"; done)

# job
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['fc_clk', 'fc_clk2', 'ring_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {${resets%, }}
reset_cycles: $EQUIV_RESET_CYCLES
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 3000
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv: proving $netlist against the RTL"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -5 run.log
case $status in
    0) echo "equiv: PASS, the netlist equals the RTL" ;;
    1) echo "equiv: FAIL, the netlist differs from the RTL" ;;
    2) echo "equiv: FAIL, no answer within the budget" ;;
    *) echo "equiv: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
