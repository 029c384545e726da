#!/bin/bash
# Prove the fcxw read side by induction, task by task

# usage: fcxw_reads.sh BUILD CASE CPUS JOBS [DIFF]
# Runs every task of formal/fcxw_reads.sby on rtl/, patched with DIFF when
# given, and checks that the tasks' groups cover every rule exactly once.
# Exits 0 only when every task is proved and the groups cover the rules.
build=$1
case=$2
cpus=$3
jobs=$4
diff=$5
work=$build/$case

# set up the case
rm -rf $work && mkdir -p $work/formal
cp -r rtl $work/
if [ -n "$diff" ]; then
  patch -s -d $work -p1 < $diff || { echo "prove-fcxw-reads: FAIL $diff does not apply"; exit 2; }
fi
cp formal/fcxw_reads.sby formal/fcxw_cells.v formal/fcxw_read_top.sv formal/gates_to_enables.py \
   formal/split_induction.py $work/formal/
sed -n '/^\[tasks\]/,/^$/p' formal/fcxw_reads.sby | sed '1d;/^$/d' > $work/tasks.txt
echo "prove-fcxw-reads: $(wc -l < $work/tasks.txt) tasks on $case, $jobs at once on CPUs $cpus"

# run the tasks
taskset -c $cpus xargs -P $jobs -I {} bash formal/fcxw_reads_run.sh $build $case {} < $work/tasks.txt > /dev/null
while read -r task; do
  cat $work/$task.result 2>/dev/null || echo "FAIL $case $task left no result"
done < $work/tasks.txt > $work/results.txt

# check that the groups cover every rule once
first=$(head -1 $work/tasks.txt)
rules=$work/$first/fcxw_reads_$first/src/rules.txt
if [ ! -s $rules ]; then
  echo "FAIL $case no list of rules at $rules" >> $work/results.txt
else
  cat $work/*/fcxw_reads_*/src/targets.txt 2>/dev/null | sort > $work/targets.txt
  sort $rules > $work/rules.txt
  if ! cmp -s $work/rules.txt $work/targets.txt; then
    echo "FAIL $case the groups do not cover the $(wc -l < $work/rules.txt) rules once each:" \
      "$(diff $work/rules.txt $work/targets.txt | grep -c '^[<>]') differ" >> $work/results.txt
  else
    echo "PASS $case the groups cover the $(wc -l < $work/rules.txt) rules once each" >> $work/results.txt
  fi
fi
sed 's/^/  /' $work/results.txt

# pass only on a proof of every task and the cover of the rules
tasks=$(wc -l < $work/tasks.txt 2>/dev/null)
passed=$(grep -c '^PASS' $work/results.txt 2>/dev/null)
if [ "${tasks:-0}" -gt 0 ] && [ "${passed:-0}" -eq $(( tasks + 1 )) ]; then
  exit 0
fi
echo "prove-fcxw-reads: ${passed:-0} of $(( ${tasks:-0} + 1 )) results passed on $case"
exit 1
