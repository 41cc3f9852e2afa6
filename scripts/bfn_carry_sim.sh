#!/usr/bin/env bash
# Radio-frame counter carry simulation

set -u -o pipefail

folder=${BFN_DIR:-build/checks/bfn_carry}
edit=${BFN_EDIT:-}
edit_file=${BFN_EDIT_FILE:-}
simulator=${BFN_SIM:-}
design=${BFN_DESIGN:-design.json}
limit_s=${BFN_TIMEOUT:-180}
carries="000 0FE 0FF FFF"
runs=$(echo $carries | wc -w)
started=$EPOCHREALTIME

elapsed() {
    awk -v from="$started" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }'
}

finish() {
    echo "bfn carry: $(elapsed) s"
    echo "bfn carry: $1 passed, $2 failed"
    if [ "$2" -ne 0 ]; then
        exit 1
    fi
    exit 0
}

# A step that can't run fails every run
give_up() {
    echo "bfn carry: $1"
    finish 0 "$runs"
}

[ -n "$simulator" ] || give_up "no simulator command given (BFN_SIM)"
[ -f "$design" ] || give_up "$design is missing"

# Take the RTL and the bench from the design description
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || give_up "$design has no file list"
bench=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
    || give_up "$design has no bench"
for file in $bench tests/bfn_carry/bfn_preload.sv; do
    [ -f "$file" ] || give_up "$file is missing"
done
mkdir -p "$folder"
rm -f "$folder"/files.f "$folder"/run_*.log

# Edit a copy of one RTL file for the bad case
if [ -n "$edit" ]; then
    echo "bfn carry: editing a copy of $edit_file with $edit"
    mkdir -p "$folder/rtl"
    copy=$folder/rtl/$(basename "$edit_file")
    sed -f "$edit" "$edit_file" > "$copy" || give_up "the edit $edit failed"
    if cmp -s "$edit_file" "$copy"; then
        give_up "the edit $edit matched nothing"
    fi
    diff "$edit_file" "$copy" | sed 's/^/bfn carry:   /'
    sources=$(echo "$sources" | sed "s#^$edit_file\$#$copy#")
fi

# The bench has no timescale of its own
{
    echo "--timescale 1ns/1fs"
    echo "$sources"
    echo sim/asap7_cells.v
    echo sim/fakeram_256x64.v
    echo sim/fakeram7_256x34.v
    echo sim/fakeram_256x128.v
    echo "$bench"
    echo tests/bfn_carry/bfn_preload.sv
} > "$folder/files.f"

# Run the bench once for each carry
passed=0
failed=0
for from in $carries; do
    log=$folder/run_$from.log
    echo "bfn carry: BFN 0x$from and its carry, log in $log"
    timeout "$limit_s" $simulator +bfn_from=$from 2>&1 | tee "$log" | grep --line-buffered -E "bfn carry|ERROR|BENCH"
    status=${PIPESTATUS[0]}
    result=$(grep -E "^bfn carry result: " "$log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
        echo "bfn carry: BFN 0x$from timed out after $limit_s s"
        failed=$((failed + 1))
    elif [ -z "$result" ]; then
        echo "bfn carry: BFN 0x$from ended without a result (status $status)"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || ! echo "$result" | grep -q " passed,"; then
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
done
finish "$passed" "$failed"
