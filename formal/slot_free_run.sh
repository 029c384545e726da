#!/bin/bash
# Run one task of the free-slot proof and judge its result

# usage: slot_free_run.sh BUILD CASE TASK [DIFF PROPERTY]
# Without DIFF the task must prove all of the harness's rules. With DIFF the
# RTL is patched first, and PROPERTY must fail in a trace from reset. The
# verdict goes to BUILD/CASE/TASK/result. Anything else fails.
build=$1
case=$2
task=$3
diff=$4
property=$5
work=$build/$case/$task
result=$work/result
log=$work/formal/$task.log

# Two ports, each with two rules of its own and two for each of its eight
# slots. A count that differs means the rules were not all read.
rules=36

# set up the run
rm -rf $work && mkdir -p $work/formal
cp -r rtl $work/
if [ -n "$diff" ]; then
  patch -s -d $work -p1 < $diff || { echo "FAIL $case $task $diff does not apply" | tee $result; exit 1; }
fi
cp formal/slot_free.sby formal/slot_free_top.sv formal/fcxw_cells.v formal/gates_to_enables.py $work/formal/

# run the task
echo "prove-slot-free: $task on $case started"
start=$(date +%s)
( cd $work/formal && TMPDIR=/tmp sby -f slot_free.sby $task > $task.log 2>&1 )
seconds=$(( $(date +%s) - start ))
done_line=$(grep -m 1 -E 'DONE|ERROR' $log 2>/dev/null | sed -E 's/^SBY +[0-9:]+ //')
count=$(grep -c 'cell \$check' $work/formal/slot_free_$task/model/design.il 2>/dev/null)

# judge the result
if [ -z "$diff" ]; then
  if grep -q 'DONE (PASS' $log 2>/dev/null && [ "${count:-0}" -eq $rules ]; then
    echo "PASS $case $task proved $count rules in $seconds s" > $result
  else
    echo "FAIL $case $task not proved in $seconds s, ${count:-0} of $rules rules: ${done_line:-no result}" > $result
  fi
else
  failed=$(grep -E "failed assertion slot_free_top\.\S*\.$property at .* step [0-9]+" $log 2>/dev/null | head -1)
  step=$(echo "$failed" | sed -nE 's/.* step ([0-9]+).*/\1/p')
  if grep -q 'DONE (FAIL' $log && [ -n "$step" ] && [ -f $work/formal/slot_free_$task/engine_0/trace.vcd ]; then
    echo "PASS $case $task fails $property at step $step in $seconds s" > $result
  else
    echo "FAIL $case $task did not fail $property from reset in $seconds s: ${done_line:-no result}" > $result
  fi
fi
cat $result
