#!/bin/bash
# Handed-over constraints against the project's own

set -u
here=$(dirname "$0")
top=$DESIGN_TOP
failed=0

say() {
    echo "handoff check: $*"
}

mkdir -p "$CHECK_OUT"
rm -f "$CHECK_OUT"/*.log "$CHECK_TABLE"

# Check that each handed-over file is there and reads nothing else.
for grade in $CHECK_GRADES; do
 for mode in func shift; do
  for corner in $CHECK_CORNERS; do
    file=$CHECK_SDC_DIR/${top}_${grade}_${mode}_${corner,,}.sdc
    if [ ! -r "$file" ]; then
        say "FAIL no $file"
        failed=1
        continue
    fi
    if grep -nE '(^|[;[{[:space:]])(source|include)([[:space:]]|$)' "$file"; then
        say "FAIL $file reads another file"
        failed=1
    fi
    if grep -nF "$SIGNOFF_DIR" "$file"; then
        say "FAIL $file names the sign-off installation"
        failed=1
    fi
  done
 done
done
if [ $failed -ne 0 ]; then
    say FAIL
    exit 1
fi

# Run a command in a mount namespace of its own, with an empty file system over the sign-off installation.
# A user other than root needs a user namespace of its own to mount.
namespaces=--mount
if [ "$(id -u)" -ne 0 ]; then
    namespaces="--map-root-user --mount"
fi
hidden() {
    unshare $namespaces --propagation private \
        sh -c 'mount -t tmpfs -o ro,size=4k none "$0" && exec "$@"' "$SIGNOFF_DIR" "$@"
}
if ! hidden test ! -e "$SIGNOFF_DIR/sdc.tcl"; then
    say "FAIL the sign-off installation at $SIGNOFF_DIR can't be hidden"
    exit 1
fi
say "handed-over sessions run with $SIGNOFF_DIR hidden"

# One session: $1 side (reference or handed), $2 mode, $3 corner, $4 constraints, $5 Liberty files, $6 grade.
# Prints the setup and hold slack, or nothing.
session() {
    local log=$CHECK_OUT/$6_$2_$3_$1.log
    local hide=
    if [ "$1" = handed ]; then
        hide=hidden
    fi
    FCX_GRADE=$6 CHECK_SIDE=$1 CHECK_MODE=$2 CHECK_CORNER=$3 CHECK_SDC=$4 CHECK_LIBS=$5 \
        $hide $PNR_SESSION "$here/handoff_check.tcl" > "$log" 2>&1
    local status=$?
    grep '^handoff check: FAIL' "$log" >&2
    if [ $status -ne 0 ]; then
        say "FAIL $2 $3 $1 session ended with status $status, see $log" >&2
        return
    fi
    awk -v head="handoff check: $2 $3 $1 setup" 'index($0, head) == 1 { print $(NF - 2), $NF }' "$log"
}

# Compare both sides at each grade and corner.
echo "grade,mode,corner,setup_ref_ps,setup_handed_ps,hold_ref_ps,hold_handed_ps,difference_ps" > "$CHECK_TABLE"
for grade in $CHECK_GRADES; do
  for mode in func shift; do
    project=$FUNC_SDC
    if [ $mode = shift ]; then
        project=$SHIFT_SDC
    fi
    for corner in $CHECK_CORNERS; do
        libs=$SLOW_LIBS
        if [ "$corner" = FF ]; then
            libs=$FAST_LIBS
        fi
        say "$grade grade, $mode at $corner"
        read -r setup_ref hold_ref < <(session reference $mode $corner "$project" "$libs" $grade)
        read -r setup_handed hold_handed < <(session handed $mode $corner \
            "$CHECK_SDC_DIR/${top}_${grade}_${mode}_${corner,,}.sdc" "$libs" $grade)
        if [ -z "${setup_ref:-}" ] || [ -z "${setup_handed:-}" ]; then
            say "FAIL $grade $mode $corner: a session gave no slack"
            echo "$grade,$mode,$corner,${setup_ref:-none},${setup_handed:-none},${hold_ref:-none},${hold_handed:-none},none" \
                >> "$CHECK_TABLE"
            failed=1
            continue
        fi
        difference=$(awk -v a="$setup_ref" -v b="$setup_handed" -v c="$hold_ref" -v d="$hold_handed" \
            'function abs(x) { return x < 0 ? -x : x } BEGIN { x = abs(a - b); y = abs(c - d); printf "%.4f", (x > y ? x : y) }')
        echo "$grade,$mode,$corner,$setup_ref,$setup_handed,$hold_ref,$hold_handed,$difference" >> "$CHECK_TABLE"
        if ! awk -v x="$difference" -v limit="$CHECK_LIMIT" 'BEGIN { exit !(x ~ /^[0-9.]+$/ && x <= limit) }'; then
            say "FAIL $grade $mode $corner: the slack differs by $difference ps, over $CHECK_LIMIT ps"
            failed=1
        fi
    done
  done
done

# table
echo
column -t -s, "$CHECK_TABLE"
echo
say "table in $CHECK_TABLE"
if [ $failed -ne 0 ]; then
    say FAIL
    exit 1
fi
say PASS
