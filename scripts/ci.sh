#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-6}"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name="$1"
    shift
    local started=$SECONDS
    echo "ci: ${name} ..."
    if "$@" > "build/ci/${name}.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: ${name} passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: ${name} FAILED in $((SECONDS - started)) s; last lines:"
        tail -n 25 "build/ci/${name}.log"
    fi
}

# Pass only on the verdicts that leave nothing failing
signoff_step() {
    local out="$1"
    shift
    signoff run signoff/cmux.toml -j "$jobs" --out "$out" "$@"
}

mkdir -p build/ci

# Start the function checks on the RTL beside the flow
# They need no layout, and running them alongside the synthesis and placement keeps CI near 20
# minutes. Their verdict is collected before the summary.
echo "ci: function ... (in the background)"
function_started=$SECONDS
signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants > build/ci/function.log 2>&1 &
function_pid=$!

# Flow through global placement, with its own constraint and supply checks
step place_global make place-global
step floorplan_check make check-floorplan CHECK_STAGE=5_gplace
step floorplan_check_bad make check-floorplan-bad
step spares_check_bad make check-spares-bad CHECK_STAGE=5_gplace

# Equivalence of the placed netlist with the RTL
step placed_netlist env NETLIST_DB=build/flow/5_gplace.odb NETLIST_OUT=build/flow/5_gplace.v \
    make run-script SCRIPT=scripts/write_netlist.tcl
step equivalence make equiv EQUIV_NETLIST=build/flow/5_gplace.v

# Early sign-off on the placed layout
step early signoff_step build/signoff/ci_early --early build/flow/5_gplace.def

# Collect the function checks
if wait "$function_pid"; then
    passed=$((passed + 1))
    echo "ci: function passed in $((SECONDS - function_started)) s"
else
    failed=$((failed + 1))
    failures+=("function")
    echo "ci: function FAILED in $((SECONDS - function_started)) s; last lines:"
    tail -n 25 build/ci/function.log
fi

# Radio-frame carries with the frame timer loaded, and the bfn[8] mutant that they catch
# They run after the function checks, whose bench has a time limit.
step bfn_carry make bfn-carry-sim
step bfn_carry_bad make bfn-carry-sim-bad

# Rule deck coverage on fabricated draws
step drc_coverage_bad make drc-coverage-bad

# LANE_STATUS counter mutants, and the faults that only the re-plan and the realignments show
step counter_mutants make counter-mutants
step bench_epoch_bad make bench-epoch-bad
step bench_realign_bad make bench-realign-bad
step bench_reload_bad make bench-reload-bad
step bench_cycle0_bad make bench-cycle0-bad

# Directed tests of the faults found in release 2.1, and each fault put back, which they must catch
step bench_faults make bench-faults
step bench_faults_bad make bench-faults-bad

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
