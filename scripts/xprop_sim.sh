#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

folder=${XPROP_DIR:-build/checks/xprop}
edit=${XPROP_EDIT:-}
edit_file=${XPROP_EDIT_FILE:-}
simulator=${XPROP_SIM:-}
design=${XPROP_DESIGN:-design.json}
phases=10
started=$EPOCHREALTIME

elapsed() {
    awk -v from="$started" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }'
}

finish() {
    echo "xprop: $(elapsed) s"
    echo "$1 passed, $2 failed"
    if [ "$2" -ne 0 ]; then
        exit 1
    fi
    exit 0
}

# A step that can't run fails every phase
give_up() {
    echo "xprop: $1"
    finish 0 "$phases"
}

[ -n "$simulator" ] || give_up "no simulator command given (XPROP_SIM)"
mkdir -p "$folder"
rm -f "$folder"/{files.f,sim.log}

# Take the RTL list from the design description
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || give_up "$design has no file list"

# Edit a copy of one RTL file for the bad case
if [ -n "$edit" ]; then
    echo "xprop: editing a copy of $edit_file with $edit"
    mkdir -p "$folder/rtl"
    copy=$folder/rtl/$(basename "$edit_file")
    sed -f "$edit" "$edit_file" > "$copy" || give_up "the edit $edit failed"
    if cmp -s "$edit_file" "$copy"; then
        give_up "the edit $edit matched nothing"
    fi
    sources=$(echo "$sources" | sed "s#^$edit_file\$#$copy#")
fi

{
    echo "$sources"
    echo sim/asap7_cells.v
    echo sim/fakeram_256x64.v
    echo sim/fakeram7_256x34.v
    echo sim/fakeram_256x128.v
    echo tests/xprop/xprop_tb.v
} > "$folder/files.f"

# Run the testbench in four states
echo "xprop: simulating, log in $folder/sim.log"
$simulator 2>&1 | tee "$folder/sim.log" | grep -v "warning:"
status=${PIPESTATUS[0]}
result=$(grep -E "^xprop result: [0-9]+ passed, [0-9]+ failed" "$folder/sim.log" | tail -n 1)
[ -n "$result" ] || give_up "the simulation ended without a result"
passed=$(echo "$result" | awk '{ print $3 }')
failed=$(echo "$result" | awk '{ print $5 }')
if [ "$failed" -eq 0 ] && [ "$status" -ne 0 ]; then
    give_up "the simulator ended with status $status"
fi
finish "$passed" "$failed"
