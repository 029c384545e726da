#!/bin/bash
# Run one task of the fcxw read side's induction and judge its result

# usage: fcxw_reads_run.sh BUILD CASE TASK
# The verdict goes to BUILD/CASE/TASK.result. Anything but a proof fails.
build=$1
case=$2
task=$3
work=$build/$case
result=$work/$task.result
log=$work/$task/$task.log

# run the task in a folder of its own
# Tasks that share a folder share the runner's status database, which
# concurrent tasks can break.
rm -rf $work/$task && cp -r $work/formal $work/$task
echo "prove-fcxw-reads: $task on $case started"
start=$(date +%s)
( cd $work/$task && TMPDIR=/tmp sby -f fcxw_reads.sby $task > $task.log 2>&1 )
seconds=$(( $(date +%s) - start ))

# judge the result
if grep -q 'DONE (PASS' $log; then
  echo "PASS $case $task proved in $seconds s" > $result
else
  failed=$(grep -m 1 -E 'Assert failed in|failed assertion' $log | sed -E 's/.*(Assert failed in fcxw_read_top: |failed assertion )//; s/ .*//')
  echo "FAIL $case $task not proved in $seconds s: $(grep -m 1 -E 'DONE|ERROR' $log | sed 's/^SBY [0-9:]* //') ${failed}" > $result
fi
cat $result
