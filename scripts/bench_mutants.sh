#!/bin/bash
# Bench mutants of one level

set -u

usage() {
  echo "usage: $0 --design JSON --build FOLDER --runs \"RUN ...\" [--jobs N] [--threads N] [--simulator COMMAND]"
  echo "       [--known-survivor NAME] ... DIFF|FOLDER ..."
  exit 1
}

design=""
build=""
runs=""
jobs=3
threads=1
simulator=""
known=" "
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --known-survivor) known="$known$2 "; shift 2 ;;
    --*) usage ;;
    *) break ;;
  esac
done
[ -n "$design" ] && [ -n "$build" ] && [ -n "$runs" ] && [ $# -gt 0 ] || usage

# check the tools and inputs
simulator_tool=${simulator%% *}
for tool in patch python3 ${simulator_tool:-verilator}; do
  if ! command -v "$tool" >/dev/null; then
    echo "mutants: $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$design" ]; then
  echo "mutants: there is no $design"
  exit 1
fi

diffs=()
for item in "$@"; do
  if [ -d "$item" ]; then
    found=$(ls "$item"/*.diff 2>/dev/null)
    if [ -z "$found" ]; then
      echo "mutants: no diff in $item"
      exit 1
    fi
    diffs+=($found)
  elif [ -f "$item" ]; then
    diffs+=("$item")
  else
    echo "mutants: there is no $item"
    exit 1
  fi
done

# list the level's own files
# The bench looks design files up by their base name in the copy, so two design files of one name would
# make the copy ambiguous.
files=$(python3 - "$design" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
names = [os.path.basename(path) for path in design["files"]]
twice = sorted({name for name in names if names.count(name) > 1})
if twice:
    sys.exit("mutants: design files share a name: " + " ".join(twice))
own = [path for path in design["bench"]["files"] if not path.startswith("tb/")]
print(" ".join(design["files"] + own))
EOF
) || exit 1
for path in $files; do
  if [ ! -f "$path" ]; then
    echo "mutants: $path of $design is missing"
    exit 1
  fi
done

# Copy the level's files, apply one diff and lay the design files out by base name. The bench files that the
# copy holds (the SRAM model) are named in a design file of the copy's own.
prepare() {
  local folder=$1 change=$2
  rm -rf "$folder"
  mkdir -p "$folder/tree" "$folder/rtl"
  for path in $files; do
    mkdir -p "$folder/tree/$(dirname "$path")"
    cp "$path" "$folder/tree/$path"
  done

  if [ -n "$change" ]; then
    if ! patch -s -p1 -d "$folder/tree" < "$change" > "$folder/patch.log" 2>&1; then
      echo "the diff does not apply to the files of $design" > "$folder/verdict"
      return 1
    fi
    local same=1
    for path in $files; do
      cmp -s "$path" "$folder/tree/$path" || same=0
    done
    if [ $same -eq 1 ]; then
      echo "the diff changed nothing" > "$folder/verdict"
      return 1
    fi
  fi

  python3 - "$design" "$folder" <<'EOF'
import json, os, shutil, sys
source, folder = sys.argv[1], sys.argv[2]
design = json.load(open(source))
for path in design["files"]:
    shutil.copy(os.path.join(folder, "tree", path), os.path.join(folder, "rtl", os.path.basename(path)))
bench = design["bench"]
bench["files"] = [path if path.startswith("tb/") else os.path.join(folder, "tree", path) for path in bench["files"]]
json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)
EOF
}

# run the short list on one copy and write its verdict
judge() {
  local name=$1 change=$2
  local folder="$build/mut-$name"
  if ! prepare "$folder" "$change"; then
    echo "broken" > "$folder/state"
    return
  fi

  python3 tb/bench.py --design "$folder/design.json" --build "$folder/bench" --threads "$threads" \
    --only "$runs" --rtl "$folder/rtl" ${simulator:+--simulator "$simulator"} > "$folder/bench.log" 2>&1
  local code=$?

  # A run that started and did not end in BENCH PASS caught the mutant, whether by a mismatch, the watchdog,
  # the time-out or an assertion of the design.
  local failed="" run
  for log in "$folder"/bench/logs/*.log; do
    [ -f "$log" ] || continue
    grep -qE "^run .*, seed .*, fc_clk period" "$log" || continue
    if ! grep -qx "BENCH PASS" "$log" || grep -qx "BENCH FAIL" "$log"; then
      run=$(basename "$log" .log)
      failed="$failed ${run#test_}"
    fi
  done

  if grep -q "the bench did not build" "$folder/bench.log"; then
    echo "broken" > "$folder/state"
    echo "the bench did not build" > "$folder/verdict"
  elif [ $code -eq 0 ]; then
    echo "passed" > "$folder/state"
    echo "every run passed" > "$folder/verdict"
  elif [ -n "$failed" ]; then
    echo "failed" > "$folder/state"
    {
      echo "failed in${failed}"
      grep -h -m1 -iE "MISMATCH|assertion|time-out" "$folder"/bench/logs/*.log | head -1 | sed 's/^ *//'
    } > "$folder/verdict"
  else
    # a run that ended without the bench's verdict was never judged
    echo "broken" > "$folder/state"
    echo "no run reached a verdict, see $folder/bench.log" > "$folder/verdict"
  fi
}

report() {
  local name=$1
  local folder="$build/mut-$name"
  local state verdict
  state=$(cat "$folder/state" 2>/dev/null || echo broken)
  verdict=$(head -1 "$folder/verdict" 2>/dev/null)
  case "$name:$state" in
    none:passed) echo "mutants: unchanged files pass" ;;
    none:*) echo "mutants: unchanged files: $verdict" ;;
    *:failed) echo "mutant $name: caught, $verdict"
              sed -n 2p "$folder/verdict" | sed 's/^/  /' ;;
    *:passed) if [[ "$known" == *" $name "* ]]; then
                echo "mutant $name: survived, as known, and is checked by its own test"
              else
                echo "mutant $name: SURVIVED"
              fi ;;
    *) echo "mutant $name: not judged, $verdict" ;;
  esac
}

mkdir -p "$build"
echo "mutants: $design, runs $runs, ${simulator:-Verilator}, ${#diffs[@]} diffs, $jobs at a time"

# Judge the unchanged files beside the mutants. Every verdict waits for theirs.
names=(none)
changes=("")
for change in "${diffs[@]}"; do
  name=$(basename "$change" .diff)
  if [[ " ${names[*]} " == *" $name "* ]]; then
    echo "mutants: two diffs are named $name"
    exit 1
  fi
  names+=("$name")
  changes+=("$change")
done

for index in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  ( judge "${names[$index]}" "${changes[$index]}"; report "${names[$index]}" ) &
done
wait

# summary
total=$((${#names[@]} - 1))
caught=0
expected=0
survived=()
for name in "${names[@]:1}"; do
  state=$(cat "$build/mut-$name/state" 2>/dev/null)
  if [ "$state" = failed ]; then
    caught=$((caught + 1))
  elif [ "$state" = passed ]; then
    survived+=("$name")
    [[ "$known" == *" $name "* ]] && expected=$((expected + 1))
  fi
done
echo "mutants: $caught of $total caught${survived:+, survivors: ${survived[*]}}"
if [ "$(cat "$build/mut-none/state" 2>/dev/null)" != passed ]; then
  echo "mutants: the unchanged files do not pass, so no mutant can be judged"
  echo "MUTANTS FAIL"
  exit 1
fi
if [ $((caught + expected)) -eq $total ]; then
  echo "MUTANTS PASS"
  exit 0
fi
echo "MUTANTS FAIL"
exit 1
