#!/usr/bin/env bash
# Bench runs, each in a simulation of its own

set -u -o pipefail

name=${RUNS_NAME:-bench runs}
folder=${RUNS_DIR:-build/checks/bench_runs}
runs=${RUNS:-}
simulator=${RUNS_SIM:-}
top=${RUNS_TOP:-cmux_tb}
extra=${RUNS_EXTRA:-}
show=${RUNS_SHOW:-}
design=${RUNS_DESIGN:-design.json}
limit_s=${RUNS_TIMEOUT:-300}
passed=0
failed=0

elapsed() {
    awk -v from="$1" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }'
}

finish() {
    echo "$name: $passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit $?
}

# A step that can't run fails every run
give_up() {
    echo "$name: $1"
    failed=$(echo $runs | wc -w)
    finish
}

[ -n "$simulator" ] || give_up "no simulator command given (RUNS_SIM)"
[ -n "$runs" ] || give_up "no bench run given (RUNS)"
[ -f "$design" ] || give_up "$design is missing"

# Take the RTL and the bench from the design description
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || give_up "$design has no file list"
bench=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
    || give_up "$design has no bench"
mkdir -p "$folder"
rm -rf "$folder"/files*.f "$folder"/run_*.log "$folder"/depth_*

# Write a file list; the bench has no timescale of its own
write_list() {
    {
        echo "--timescale 1ns/1fs"
        echo "$1"
        echo sim/asap7_cells.v
        echo sim/fakeram_256x64.v
        echo sim/fakeram7_256x34.v
        echo sim/fakeram_256x128.v
        echo "$bench"
        for file in $extra; do
            echo "$file"
        done
    } > "$2"
}

write_list "$sources" "$folder/files.f"

# A lane FIFO depth of its own comes from a copy of the top whose default is that depth
depth_list() {
    local depth=$1
    local top_file
    local copy
    top_file=$(grep -l "parameter LANE_FIFO_DEPTH" $sources | head -n 1)
    [ -n "$top_file" ] || return 1
    mkdir -p "$folder/depth_$depth"
    copy=$folder/depth_$depth/$(basename "$top_file")
    sed "s/\(parameter LANE_FIFO_DEPTH *= *\)[0-9]*/\1$depth/" "$top_file" > "$copy" || return 1
    grep -q "parameter LANE_FIFO_DEPTH *= *$depth\b" "$copy" || return 1
    write_list "$(echo "$sources" | sed "s#^$top_file\$#$copy#")" "$folder/files_depth_$depth.f"
}

# Run TEST, or TEST@DEPTH at another lane FIFO depth; a run passes on BENCH PASS with no error line
for run in $runs; do
    test=${run%@*}
    list=$folder/files.f
    label=$test
    log=$folder/run_$test.log
    if [ "$run" != "$test" ]; then
        depth=${run#*@}
        label="$test at lane FIFO depth $depth"
        log=$folder/run_${test}_depth_$depth.log
        list=$folder/files_depth_$depth.f
        if ! depth_list "$depth"; then
            echo "$name: test=$label: no top with a LANE_FIFO_DEPTH parameter to copy"
            failed=$((failed + 1))
            continue
        fi
    fi
    command=${simulator//@FILES@/$list}
    command=${command//@TOP@/$top}
    command=${command//@TEST@/$test}
    echo "$name: test=$label, log in $log"
    started=$EPOCHREALTIME
    timeout "$limit_s" $command > "$log" 2>&1
    status=$?
    seconds=$(elapsed "$started")
    first=$(grep -m 1 " ERROR " "$log" | sed 's/^\[[^]]*\] ERROR //')
    if [ -n "$show" ]; then
        grep -E "$show" "$log"
    fi
    if [ "$status" -eq 124 ]; then
        echo "$name:   timed out after $limit_s s"
        failed=$((failed + 1))
    elif [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && [ -z "$first" ]; then
        echo "$name:   passed in $seconds s"
        passed=$((passed + 1))
    else
        echo "$name:   failed in $seconds s (status $status): ${first:-no error line}"
        failed=$((failed + 1))
    fi
done
finish
