#!/usr/bin/env bash
# LANE_STATUS error counter mutants

set -u -o pipefail

folder=${COUNTER_MUTANT_DIR:-build/checks/counter_mutants}
mutants=${COUNTER_MUTANTS:-tests/counter_mutants}
limit_s=${COUNTER_TIMEOUT:-300}
simulator=${COUNTER_SIM:-}
started=$EPOCHREALTIME
caught=0
total=0

elapsed() {
    awk -v from="$started" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }'
}

finish() {
    echo "counter mutants: $(elapsed) s"
    echo "counter mutants: $caught of $total caught"
    if [ "$total" -eq 0 ] || [ "$caught" -ne "$total" ]; then
        exit 1
    fi
    exit 0
}

# A step that can't run catches nothing
give_up() {
    echo "counter mutants: $1"
    caught=0
    finish
}

[ -n "$simulator" ] || give_up "no simulator command given (COUNTER_SIM)"
[ -d "$mutants" ] || give_up "$mutants is missing"
total=$(ls "$mutants"/*.sed 2>/dev/null | wc -l)
[ "$total" -gt 0 ] || give_up "no mutant in $mutants"
for file in rtl/cmux_regs.v design.json; do
    [ -f "$file" ] || give_up "$file is missing"
done
mkdir -p "$folder"
folder=$(cd "$folder" && pwd)

# Take the RTL and the bench from the design description
sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || give_up "design.json has no file list"
bench=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))') \
    || give_up "design.json has no bench"

# Write the file list of one RTL folder
write_list() {
    {
        echo "--timescale 1ns/1fs"
        for file in $sources; do
            echo "$1/$(basename "$file")"
        done
        echo sim/asap7_cells.v
        echo sim/fakeram_256x64.v
        echo sim/fakeram7_256x34.v
        echo sim/fakeram_256x128.v
        echo "$bench"
    } > "$2"
}

# Run the bench on one RTL folder: 0 when every run passes
run_bench() {
    local rtl=$1 runs=$2 name=$3 run log status
    write_list "$rtl" "$folder/$name.f"
    for run in $runs; do
        log=$folder/$name.$run.log
        timeout "$limit_s" ${simulator//@FILES@/$folder/$name.f} +test=$run > "$log" 2>&1
        status=$?
        if [ "$status" -eq 124 ]; then
            echo "counter mutants:   test=$run timed out after $limit_s s"
            return 1
        fi
        if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
            echo "counter mutants:   test=$run failed: $(grep -m 1 "ERROR" "$log" | cut -c 1-200)"
            return 1
        fi
        echo "counter mutants:   test=$run passed"
    done
    return 0
}

# List the runs of a mutant, from a line '# runs: NAME ...' or else the errors run
runs_of() {
    local runs
    runs=$(sed -n 's/^# runs: //p' "$1")
    echo "${runs:-errors}"
}

# Check that the bench passes with no mutant
all_runs=$(for mutant in "$mutants"/*.sed; do runs_of "$mutant"; done | tr ' ' '\n' | sort -u | xargs)
echo "counter mutants: the bench on rtl/ with no mutant ($all_runs)"
if ! run_bench "$(pwd)/rtl" "$all_runs" none; then
    give_up "the bench fails with no mutant"
fi

# Edit a copy of the RTL for each mutant and expect a run to fail
for mutant in "$mutants"/*.sed; do
    name=$(basename "$mutant" .sed)
    echo "counter mutants: $name, $(head -n 1 "$mutant" | sed 's/^# //')"
    rm -rf "${folder:?}/$name"
    mkdir -p "$folder/$name"
    cp rtl/*.v "$folder/$name/"
    sed -f "$mutant" rtl/cmux_regs.v > "$folder/$name/cmux_regs.v"
    if cmp -s rtl/cmux_regs.v "$folder/$name/cmux_regs.v"; then
        echo "counter mutants:   the edit matched nothing"
        continue
    fi
    if run_bench "$folder/$name" "$(runs_of "$mutant")" "$name"; then
        echo "counter mutants:   $name survived"
    else
        echo "counter mutants:   $name caught"
        caught=$((caught + 1))
    fi
done
finish
