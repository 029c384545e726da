#!/usr/bin/env bash
# Murphi model check

set -u -o pipefail

build=build/model
threads=2
limit=300
name=
expect=
sets=()

usage() {
  echo "usage: check.sh [--build DIR] [--threads N] [--limit SECONDS] --name NAME" >&2
  echo "                [--set CONSTANT=VALUE]... [--expect MESSAGE] MODEL.m" >&2
  exit 2
}

# read the options
while [ $# -gt 1 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --set) sets+=("$2"); shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ $# -eq 1 ] && [ -n "$name" ] || usage
model=$1

fail() {
  echo "model $name: FAIL, $*"
  exit 1
}

# check the tools and the model
for tool in rumur cc timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$model" ] || fail "$model not found"
mkdir -p "$build" || fail "cannot create $build"

# copy the model, with any constant changed
source=$build/$name.m
cp "$model" "$source" || fail "cannot copy $model"
for setting in "${sets[@]+"${sets[@]}"}"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: .*;" "$source" || fail "constant $constant not found in $model"
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  echo "model $name: $constant set to $value"
done

# translate and compile
echo "model $name: translating $model"
rumur --quiet --threads "$threads" --deadlock-detection off \
  --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
  || fail "rumur could not translate the model, see $build/$name.rumur.log"

echo "model $name: compiling the verifier"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 \
  || fail "the verifier did not compile, see $build/$name.cc.log"

# run the verifier
log=$build/$name.log
echo "model $name: checking with $threads threads, limit $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# judge the log
[ $status -eq 124 ] && fail "no result within $limit s, see $log"
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
[ -n "$summary" ] || fail "no state count in $log (exit status $status)"

if [ -z "$expect" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model $name: pass, $summary ($seconds s wall)"
    exit 0
  fi
  reason=$(grep -E 'failed|not hit|deadlock|error:' "$log" | grep -v 'error trace' | head -n 1 | sed 's/^[[:space:]]*//')
  fail "${reason:-verifier exit status $status}, trace in $log"
fi

# A broken variant must fail on the property that its rule protects, so a
# variant that fails for another reason (a typo, an undefined read) is not
# taken as the expected failure.
if [ $status -eq 0 ] || ! grep -q 'error(s) found' "$log"; then
  fail "expected the error \"$expect\" but the model passed, see $log"
fi
grep -qF -- "$expect" "$log" || fail "failed, but not with \"$expect\", see $log"
echo "model $name: fails as expected with \"$expect\", $summary"
exit 0
