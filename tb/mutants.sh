#!/bin/bash
# Credit overrun mutants

set -u

build=${1:?build folder}
threads=${2:-3}
source_rtl=${3:-rtl}
runs="errors resets"
cases=tests/cases/credit_overrun_mutants

for tool in patch python3 verilator; do
  if ! command -v "$tool" >/dev/null; then
    echo "mutants: $tool is not installed"
    exit 1
  fi
done
diffs=$(ls "$cases"/*.diff 2>/dev/null)
if [ -z "$diffs" ]; then
  echo "mutants: no diff in $cases"
  exit 1
fi

# Run the bench on one copy of the RTL, and print its verdict lines
run_bench() {
  local folder=$1
  python3 tb/bench.py --build "$folder/bench" --threads "$threads" --only "$runs" --rtl "$folder/rtl" \
    > "$folder/bench.log" 2>&1
  local code=$?
  if grep -q "the bench did not build" "$folder/bench.log"; then
    return 2
  fi
  return $code
}

# copy the RTL
copy_rtl() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$source_rtl" "$1/rtl"
}

# check the unchanged RTL first
echo "mutants: unchanged RTL from $source_rtl, runs $runs"
copy_rtl "$build/mut-none"
run_bench "$build/mut-none"
if [ $? -ne 0 ]; then
  grep -E "^run |MISMATCH|FAIL|did not build" "$build/mut-none/bench.log" | head -20
  echo "mutants: the unchanged RTL does not pass, so no mutant can be judged"
  exit 1
fi
echo "mutants: unchanged RTL passes"

total=0
caught=0
broken=0
for diff in $diffs; do
  name=$(basename "$diff" .diff)
  folder="$build/mut-$name"
  total=$((total + 1))
  copy_rtl "$folder"

  # apply the mutant and make sure it changed a file
  if ! patch -s -p1 -d "$folder" < "$diff"; then
    echo "mutant $name: the diff does not apply to $source_rtl"
    broken=$((broken + 1))
    continue
  fi
  if diff -rq "$source_rtl" "$folder/rtl" >/dev/null; then
    echo "mutant $name: the diff changed nothing"
    broken=$((broken + 1))
    continue
  fi

  run_bench "$folder"
  code=$?
  if [ $code -eq 2 ]; then
    echo "mutant $name: the bench did not build"
    broken=$((broken + 1))
  elif [ $code -eq 0 ]; then
    echo "mutant $name: SURVIVED"
  else
    failed=$(awk '/^run /{name=$2} /^  FAIL/{printf "%s ", name}' "$folder/bench.log")
    first=$(grep -m1 "MISMATCH" "$folder/bench.log" | sed 's/^ *//')
    echo "mutant $name: caught by ${failed}"
    echo "  $first"
    caught=$((caught + 1))
  fi
done

echo "mutants: $caught of $total caught, $broken could not be judged"
if [ $caught -eq $total ] && [ $broken -eq 0 ]; then
  echo "MUTANTS PASS"
  exit 0
fi
echo "MUTANTS FAIL"
exit 1
