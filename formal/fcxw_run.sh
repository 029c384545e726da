#!/bin/bash
# Run one fcxw proof task and judge its result

# usage: fcxw_run.sh BUILD CASE TASK EXPECT [PROPERTY]
# EXPECT is pass (the proof or cover must pass) or fail (PROPERTY must fail
# with a trace). The verdict goes to BUILD/CASE/TASK/result.
build=$1
case=$2
task=$3
expect=$4
property=$5
work=$build/$case/$task
result=$work/result

# set up the run
mkdir -p $work/formal
cp -r $build/$case/rtl $work/
cp formal/fcxw.sby formal/fcxw_cells.v formal/fcxw_top.sv formal/fcxw_read_top.sv $work/formal/
if [ -n "$property" ]; then
  echo "chformal -assert -remove t:\$check n:*$property %d" > $work/formal/keep.ys
else
  echo "" > $work/formal/keep.ys
fi

# run the task
echo "prove-fcxw: $task on $case started"
start=$(date +%s)
( cd $work/formal && TMPDIR=/tmp sby -j 1 -f fcxw.sby $task > $task.log 2>&1 )
seconds=$(( $(date +%s) - start ))
log=$work/formal/$task.log

# judge the result
if [ "$expect" = pass ]; then
  if grep -q 'DONE (PASS' $log; then
    echo "PASS $case $task passed in $seconds s" > $result
  else
    echo "FAIL $case $task did not pass in $seconds s: $(grep -m 1 -E 'DONE|ERROR' $log | sed 's/^SBY [0-9:]* //')" > $result
  fi
else
  failed=$(grep -m 1 'failed assertion' $log | sed -E 's/.*failed assertion ([^ ]*) .*/\1/')
  step=$(grep -m 1 'failed assertion' $log | sed -nE 's/.* step ([0-9]+).*/\1/p')
  if grep -q 'DONE (FAIL' $log && grep -q 'counterexample trace' $log && [ "${failed%$property}" != "$failed" ]; then
    echo "PASS $case fails $property at step $step in $seconds s" > $result
  else
    echo "FAIL $case $task did not fail $property in $seconds s: $(grep -m 1 -E 'failed assertion|DONE|ERROR' $log | sed 's/^SBY [0-9:]* //')" > $result
  fi
fi
cat $result
