#!/usr/bin/env bash
# LANE_STATUS error counter mutants

set -u -o pipefail

tree=${1:-.}
folder=${ECO_MUTANT_DIR:-build/checks/eco_mutants}
mutants=${ECO_MUTANTS:-tests/eco_mutants}
limit_s=${ECO_TIMEOUT:-300}
simulator=${ECO_SIM:-}
started=$EPOCHREALTIME
caught=0
total=0

elapsed() {
    awk -v from="$started" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }'
}

finish() {
    echo "eco mutants: $(elapsed) s"
    echo "eco mutants: $caught of $total caught"
    if [ "$total" -eq 0 ] || [ "$caught" -ne "$total" ]; then
        exit 1
    fi
    exit 0
}

# A step that can't run catches nothing
give_up() {
    echo "eco mutants: $1"
    caught=0
    finish
}

[ -d "$mutants" ] || give_up "$mutants is missing"
total=$(ls "$mutants"/*.sed 2>/dev/null | wc -l)
[ "$total" -gt 0 ] || give_up "no mutant in $mutants"
for file in rtl/cmux_regs.v model/cmux_model.sv tb/cmux_tb.sv design.json; do
    [ -f "$tree/$file" ] || give_up "$tree/$file is missing"
done
tree=$(cd "$tree" && pwd)
root=$(pwd)
mkdir -p "$folder"
folder=$(cd "$folder" && pwd)

# Take the simulator command from the tool rules, with a mark for the file list
if [ -z "$simulator" ]; then
    simulator=$(make -s --no-print-directory -f tools/tools.mk LANE_FIFO_DEPTH=4 \
        --eval 'eco-mutant-sim: ; @echo $(call SIM_RUN,@FILES@,cmux_tb,)' eco-mutant-sim 2>/dev/null) \
        || give_up "tools/tools.mk gives no simulator command"
fi
sources=$(cd "$tree" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || give_up "$tree/design.json has no file list"

# Write the file list of one RTL folder
write_list() {
    {
        echo "--timescale 1ns/1fs"
        for file in $sources; do
            echo "$1/$(basename "$file")"
        done
        for file in sim/asap7_cells.v sim/fakeram_256x64.v sim/fakeram7_256x34.v sim/fakeram_256x128.v; do
            echo "$root/$file"
        done
        for file in model/cmux_model.sv tb/cmux_tb.sv; do
            echo "$tree/$file"
        done
    } > "$2"
}

# Run the bench on one RTL folder: 0 when every run passes
run_bench() {
    local rtl=$1 runs=$2 name=$3 run log status
    write_list "$rtl" "$folder/$name.f"
    for run in $runs; do
        log=$folder/$name.$run.log
        (cd "$root" && timeout "$limit_s" ${simulator//@FILES@/$folder/$name.f} +test=$run) > "$log" 2>&1
        status=$?
        if [ "$status" -eq 124 ]; then
            echo "eco mutants:   test=$run timed out after $limit_s s"
            return 1
        fi
        if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
            echo "eco mutants:   test=$run failed: $(grep -m 1 "ERROR" "$log" | cut -c 1-200)"
            return 1
        fi
        echo "eco mutants:   test=$run passed"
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
echo "eco mutants: the bench on $tree/rtl with no mutant ($all_runs)"
if ! run_bench "$tree/rtl" "$all_runs" none; then
    give_up "the bench fails with no mutant"
fi

# Edit a copy of the RTL for each mutant and expect a run to fail
for mutant in "$mutants"/*.sed; do
    name=$(basename "$mutant" .sed)
    echo "eco mutants: $name, $(head -n 1 "$mutant" | sed 's/^# deliberate test bug: //')"
    rm -rf "${folder:?}/$name"
    mkdir -p "$folder/$name"
    cp "$tree"/rtl/*.v "$folder/$name/"
    sed -f "$mutant" "$tree/rtl/cmux_regs.v" > "$folder/$name/cmux_regs.v"
    if cmp -s "$tree/rtl/cmux_regs.v" "$folder/$name/cmux_regs.v"; then
        echo "eco mutants:   the edit matched nothing"
        continue
    fi
    if run_bench "$folder/$name" "$(runs_of "$mutant")" "$name"; then
        echo "eco mutants:   $name survived"
    else
        echo "eco mutants:   $name caught"
        caught=$((caught + 1))
    fi
done
finish
