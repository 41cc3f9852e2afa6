#!/usr/bin/env bash
# Bench runs on an edited RTL copy

set -u -o pipefail

folder=${CASE_DIR:-build/checks/bench_case}
edit=${CASE_EDIT:-}
edit_file=${CASE_EDIT_FILE:-}
runs=${CASE_RUNS:-}
match=${CASE_MATCH:-}
simulator=${CASE_SIM:-}
design=${CASE_DESIGN:-design.json}
limit_s=${CASE_TIMEOUT:-300}
started=$EPOCHREALTIME
passed=0
caught=0
other=0

elapsed() {
    awk -v from="$started" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }'
}

finish() {
    echo "bench case: $(elapsed) s"
    echo "bench case: $passed passed, $caught failed on the case's error, $other failed otherwise"
    if [ "$caught" -ne 0 ] || [ "$other" -ne 0 ]; then
        exit 1
    fi
    exit 0
}

# A step that can't run fails every run
give_up() {
    echo "bench case: $1"
    other=$(echo $runs | wc -w)
    finish
}

[ -n "$simulator" ] || give_up "no simulator command given (CASE_SIM)"
[ -n "$runs" ] || give_up "no bench run given (CASE_RUNS)"
[ -n "$match" ] || give_up "no expected error given (CASE_MATCH)"
[ -f "$design" ] || give_up "$design is missing"
[ -f "$edit" ] || give_up "the edit $edit is missing"
[ -f "$edit_file" ] || give_up "$edit_file is missing"

# Take the RTL and the bench from the design description
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || give_up "$design has no file list"
bench=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
    || give_up "$design has no bench"
mkdir -p "$folder/rtl"
rm -f "$folder"/files.f "$folder"/run_*.log

# Edit a copy of one RTL file
echo "bench case: editing a copy of $edit_file with $edit"
copy=$folder/rtl/$(basename "$edit_file")
sed -f "$edit" "$edit_file" > "$copy" || give_up "the edit $edit failed"
if cmp -s "$edit_file" "$copy"; then
    give_up "the edit $edit matched nothing"
fi
diff "$edit_file" "$copy" | sed 's/^/bench case:   /'
sources=$(echo "$sources" | sed "s#^$edit_file\$#$copy#")

# The bench has no timescale of its own
{
    echo "--timescale 1ns/1fs"
    echo "$sources"
    echo sim/asap7_cells.v
    echo sim/fakeram_256x64.v
    echo sim/fakeram7_256x34.v
    echo sim/fakeram_256x128.v
    echo "$bench"
} > "$folder/files.f"

# Run the bench; a failure counts as the case's error when its first error matches
for run in $runs; do
    log=$folder/run_$run.log
    echo "bench case: test=$run, log in $log"
    timeout "$limit_s" $simulator +test=$run > "$log" 2>&1
    status=$?
    first=$(grep -m 1 " ERROR " "$log" | sed 's/^\[[^]]*\] ERROR //')
    if [ "$status" -eq 124 ]; then
        echo "bench case:   timed out after $limit_s s"
        other=$((other + 1))
    elif [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && [ -z "$first" ]; then
        echo "bench case:   passed"
        passed=$((passed + 1))
    elif echo "$first" | grep -qE "$match"; then
        echo "bench case:   failed: $first"
        caught=$((caught + 1))
    else
        echo "bench case:   failed on something else (status $status): ${first:-no error line}"
        other=$((other + 1))
    fi
done
finish
