#!/bin/sh
# Proof results against the expected ones

# Each line of the expected list names a job, a task, a property and its
# status. An assertion that fails has a counterexample, an assertion that
# passes is proved, and a cover that passes is reached. Anything else, such as
# UNKNOWN after a time-out, or a task that never ran, fails the check.
expected=$1
status=0

while read -r job task property want; do
  found=$(sby --status --statusfmt csv "${job}_${task}" 2>/dev/null |
    awk -F, -v task="$task" -v name="$property" '
      NF == 10 && $2 == task {
        sub(/^[a-z_]*_top\./, "", $5)
        gsub(/\\/, "", $5)
        if ($5 == name) { result = $8; step = $10 }
      }
      END { print result, step }')
  got=${found%% *}
  step=${found#* }
  if [ "$got" = "$want" ]; then
    echo "  $task $property $got${step:+ at step $step}"
  else
    echo "  $task $property ${got:-missing}, expected $want"
    status=1
  fi
done < "$expected"

exit $status
